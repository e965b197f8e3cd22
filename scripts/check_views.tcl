# Load check of the hand-off views

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common.tcl
source $project_dir/flow/harq_rx/setup.tcl
set check $::env(CHECK)
set view_dir $::env(CHECK_VIEWS)
set out_dir $::env(CHECK_BUILD)
set build_dir $out_dir/[string map {" " _} [string trim "$check $::env(CHECK_MODE)"]]
file mkdir $build_dir
set_thread_count 1

proc note {text} {
  puts "views: $::check: $text"
  flush stdout
}

proc fail {text} {
  puts "VIEW CHECK FAIL: $::check: $text"
  exit 1
}

# Run one loading command, and fail on its error or on any warning it logs
proc load {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set errors [lsearch -all -inline -regexp [split $text \n] {ERROR}]
    fail "[lindex $args 0] [lindex $args end]: [expr {[llength $errors] > 0 ? [lindex $errors 0] : $message}]"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]
  set warnings [lsearch -all -inline -not -regexp $warnings {ORD-2011\] LEF master (FILLER|TAPCELL|DECAP)}]
  if {[llength $warnings] > 0} {
    fail "[lindex $args 0] [lindex $args end] gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $text
}

# Ports of the netlist, one bit a line with its direction
set expected {}
set channel [open $::env(CHECK_PORTS) r]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set expected {*}$line
  }
}
close $channel
if {[dict size $expected] == 0} {
  fail "no ports in $::env(CHECK_PORTS)"
}

# Compare a view's port list with the netlist's
proc compare_ports {view found} {
  set missing {}
  set wrong {}
  dict for {port direction} $::expected {
    if {![dict exists $found $port]} {
      lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
      lappend wrong "$port [dict get $found $port]"
    }
  }
  set extra [lmap port [dict keys $found] {
    if {[dict exists $::expected $port]} continue
    set port
  }]
  if {[llength $missing] + [llength $wrong] + [llength $extra] > 0} {
    fail "$view: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $wrong] of another direction\
      ([lrange $wrong 0 4]), [llength $extra] not in the netlist ([lrange $extra 0 4])"
  }
}

switch $check {

  models {
    # Abstract beside the kit's technology
    load read_lef $platform_dir/$tech_lef
    load read_lef $view_dir/$design_top.lef
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
      fail "the LEF holds no macro $design_top"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "$design_top is of class [$master getType], not BLOCK"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    lassign $::env(CHECK_DIE) die_width die_height
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      fail "the LEF's size $width x $height um differs from the DEF's die $die_width x $die_height um"
    }

    # Pins of the abstract
    set found {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {[llength $layers] == 0} {
        fail "pin [$mterm getName] has no shape"
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "[$mterm getName] on [join [lsort -unique $layers] {, }]"
        continue
      }
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
    }
    compare_ports "LEF" $found
    if {[llength $supplies] != 2} {
      fail "the LEF has [llength $supplies] supply pins, not VDD and VSS"
    }
    note [format "LEF: %s of %.3f x %.3f um, %d signal pins as in the netlist, supplies %s" \
      $design_top $width $height [dict size $found] [join $supplies {, }]]

    # Timing model of one corner, alone in its session
    # With both corners' models in one session, OpenSTA took the block's clock insertion from the slow model at the
    # fast corner too, and the fast clock-to-output came out 97 ps short.
    set corner $::env(CHECK_MODE)
    load read_liberty $view_dir/${design_top}_$corner.lib
    set cell [get_lib_cells -quiet ${design_top}_$corner/$design_top]
    if {[llength $cell] != 1} {
      fail "$view_dir/${design_top}_$corner.lib holds no cell $design_top in library ${design_top}_$corner"
    }
    set found {}
    set supplies {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[$port is_bus]} {
        continue
      }
      set name [get_name $port]
      if {$name in {VDD VSS}} {
        lappend supplies $name
        continue
      }
      dict set found $name [get_property $port direction]
    }
    compare_ports "Liberty $corner" $found
    note "Liberty $corner: cell $design_top with [dict size $found] signal pins as in the netlist\
      ([join $supplies { and }] as pins too)"

    # A top with one instance, linked against the abstract and the model
    load read_verilog $::env(CHECK_TOP)
    load link_design ${design_top}_top
    create_clock -name core_clk -period 1176.47 [get_ports core_clk]
    create_clock -name ctrl_clk -period 2352.94 [get_ports ctrl_clk]
    create_clock -name rx_fclk -period 1280 [get_ports rx_fclk]
    set_propagated_clock [all_clocks]
    set clock_ports {core_clk ctrl_clk rx_fclk}
    set data_inputs [lmap port [all_inputs] {
      if {[get_name $port] in $clock_ports} continue
      set port
    }]
    set_input_delay 0 -clock core_clk $data_inputs
    set_output_delay 0 -clock core_clk [all_outputs]

    # Clock-to-output of every output, kept for the comparison of the corners and with the netlist's constants
    set channel [open $out_dir/outputs_$corner.txt w]
    foreach port [all_outputs] {
      set path [lindex [find_timing_paths -through [get_pins u_block/[get_name $port]] -path_delay max] 0]
      if {$path eq "" || ![string is double -strict [$path data_arrival_time]]} {
        puts $channel "[get_name $port] none"
        continue
      }
      # Arrival at the port's own point counts from the launching edge, in ps
      set point [lindex [get_property $path points] end]
      puts $channel [format "%s %.2f" [get_name $port] [get_property $point arrival]]
    }
    close $channel

    # Inputs with a setup arc
    set unchecked {}
    foreach port $data_inputs {
      set path [lindex [find_timing_paths -through [get_pins u_block/[get_name $port]] -path_delay max] 0]
      if {$path eq "" || ![string is double -strict [$path slack]] || abs([$path slack]) > 1e-6} {
        lappend unchecked [get_name $port]
      }
    }
    note "top ${design_top}_top linked: [llength [all_outputs]] outputs timed,\
      [expr {[llength $data_inputs] - [llength $unchecked]}] of [llength $data_inputs] data inputs with setup arcs"
    if {[llength $unchecked] > 0} {
      note "inputs without a setup arc: [join [lsort -dictionary $unchecked] { }]"
    }
    set channel [open $out_dir/unchecked_inputs_$corner.txt w]
    puts $channel [join $unchecked \n]
    close $channel
  }

  parasitics {
    # Netlist with the kit's views at both corners, then each corner's SPEF
    load_kit {slow fast}
    load read_verilog $view_dir/$design_top.v
    load link_design $design_top

    # Outputs that a tie cell drives through buffers, and inputs that drive nothing
    set constants [open $out_dir/constant_outputs.txt w]
    set unloaded {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
          lappend unloaded [$bterm getName]
        }
        continue
      }
      for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
        if {[llength $drivers] != 1} {
          break
        }
        set inst [[lindex $drivers 0] getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          puts $constants "[$bterm getName] [[$inst getMaster] getName]"
          break
        }
        set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {[llength $inputs] != 1} {
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
    close $constants
    set channel [open $out_dir/unloaded_inputs.txt w]
    puts $channel [join $unloaded \n]
    close $channel

    # Each corner's SPEF, with a driver left unannotated only where its port drives nothing
    set nets [llength [get_nets -hierarchical *]]
    foreach corner {slow fast} {
      load read_spef -corner $corner $view_dir/${design_top}_$corner.spef
      set report [load report_parasitic_annotation -report_unannotated]
      if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $report -> \
        count names partial]} {
        fail "report_parasitic_annotation gave no count of unannotated drivers: [string trim $report]"
      }
      set names [lsearch -all -inline -not -exact [lmap name [split $names \n] {string trim $name}] ""]
      if {[llength $names] != $count} {
        fail "report_parasitic_annotation counts $count unannotated drivers and lists [llength $names]"
      }
      set unexplained [lmap name $names {
        if {$name in $unloaded} continue
        set name
      }]
      if {[llength $unexplained] > 0 || $partial > 0} {
        fail "$corner SPEF leaves [llength $unexplained] drivers unannotated ([lrange $unexplained 0 4])\
          and $partial partially"
      }
      note "SPEF $corner: read on the netlist of $nets nets, every driver annotated but $count unloaded inputs\
        ([join $names {, }])"
    }
  }

  constraints {
    # Netlist with the slow corner's views, then one mode's constraints, the view's or the source's
    lassign $::env(CHECK_MODE) mode source
    load_kit slow
    load read_verilog $view_dir/$design_top.v
    load link_design $design_top
    set ::clock_tree_built 1
    if {$source eq "source"} {
      set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
      load read_sdc $sdc
      set_propagated_clock [all_clocks]
    } else {
      set sdc $view_dir/${design_top}_$mode.sdc
      load read_sdc $sdc
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {core_clk ctrl_clk rx_fclk}} {
      fail "$sdc defines the clocks {$clocks}, not core_clk, ctrl_clk and rx_fclk"
    }

    # Endpoints, registers and clocks left out, for comparison with the source constraints
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [string trim [utl::teeStringEnd]]
    set channel [open $out_dir/check_setup_[string map {" " _} [string trim "$mode $source"]].txt w]
    puts $channel $report
    close $channel
    note "$sdc read on the netlist without warnings, clocks [join $clocks {, }]; check_setup:\
      [expr {$report eq "" ? "clean" : [join [split $report \n] { }]}]"
  }

  default {
    fail "unknown check $check"
  }
}

puts "VIEW CHECK PASS: $check"
exit 0
