# Clock tree report

set script_path [file normalize [info script]]
set project_dir [file dirname [file dirname $script_path]]
source $project_dir/flow/common.tcl
source $project_dir/flow/harq_rx/setup.tcl

# Limits of the specification, in ps
set core_skew_max 80
set core_insertion_max 350
set ctrl_core_difference_max 30
set capture_insertion_max 200
set lane_spread_max 25
set lanes_spread_max 60

# Sign-off's clock check on ASAP7: port registers within 5% of the period (at least 30 ps) of the clock's mean
# arrival at every corner, and register clock pins at most 60 ps of slew at the typical corner
set port_window_pct 5
set port_window_min 30
set clock_pin_slew_max 60

# MAC lanes, each of 32 data and 4 sideband bits
set lanes 4
set lane_bits 36

# Inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 1
  }
  return $default
}

set database [setting CLOCK_DB ""]
set stage [setting CLOCK_STAGE [file rootname [file tail $database]]]
set out_dir [setting CLOCK_OUT build/clock_report/$stage]
set report_threads [setting CLOCK_THREADS 2]
set modes [setting CLOCK_MODES "func $sdc_func shift $sdc_shift"]
set sections [setting CLOCK_SECTIONS "trees lanes slews"]
set corners [setting CLOCK_CORNERS "slow typical fast"]
set build_dir [file dirname $out_dir]
file mkdir $out_dir

# Run each corner and mode in a session of its own
# One corner a session keeps each corner's arrivals apart, as sign-off does.
if {![info exists ::env(CLOCK_CORNER)]} {
  if {![file exists $database]} {
    puts "CLOCK REPORT FAIL: database $database is missing"
    exit 1
  }
  # A session that measures and finds a figure beyond its limit exits with 3; any other failure (a crash, a
  # missing file or section) exits otherwise and always fails the report
  set failed {}
  set missed {}
  foreach corner $corners {
    foreach {mode sdc} $modes {
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_SDC) $sdc
      step "clock report: $stage, $corner corner, $mode mode"
      if {[catch {exec openroad -exit -no_splash -threads $report_threads $script_path >@ stdout 2>@ stderr}]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 3} {
          lappend missed "$corner/$mode"
        } else {
          lappend failed "$corner/$mode"
        }
      }
    }
  }
  unset ::env(CLOCK_CORNER)
  if {[llength $failed] > 0} {
    puts "CLOCK REPORT FAIL: $stage could not be measured in [join $failed {, }]"
    exit 1
  }
  # A stage estimate (the clock stage's tree, before routing and the ECO's skew balance, with parasitics estimated
  # from placement) is reported with its misses but not judged: the limits hold for the routed block with extracted
  # parasitics
  if {[llength $missed] > 0 && [setting CLOCK_ESTIMATE 0]} {
    puts "CLOCK REPORT ESTIMATE: $stage, not judged, beyond its limits in [join $missed {, }]"
    exit 0
  }
  if {[llength $missed] > 0} {
    puts "CLOCK REPORT FAIL: $stage misses in [join $missed {, }]"
    exit 1
  }
  if {[setting CLOCK_ESTIMATE 0]} {
    puts "CLOCK REPORT ESTIMATE: $stage, not judged, within every limit"
    exit 0
  }
  puts "CLOCK REPORT PASS: $stage"
  exit 0
}

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)
set tag "$corner/$mode"
set misses {}

proc figure {text} {
  puts "clock report: $::tag: $text"
  flush stdout
}

proc judge {name value limit} {
  if {$value <= $limit} {
    figure [format "%s %.1f ps, limit %.1f: pass" $name $value $limit]
  } else {
    figure [format "%s %.1f ps, limit %.1f: MISS" $name $value $limit]
    lappend ::misses $name
  }
}

proc stop {text} {
  puts "CLOCK REPORT FAIL: $::tag: $text"
  exit 1
}

# Database and views
suppress_message STA 1212
if {![file exists $sdc]} {
  stop "constraints $sdc are missing"
}
read_db $database
foreach lib [concat [kit_liberty $corner $vt_flavors] [macro_liberty]] {
  read_liberty $lib
}
set block [ord::get_db_block]

# Record clock-path slew limits as the SDC sets them
# The SDC runs in the sta namespace, so the command is wrapped there, and its limits are kept in seconds.
array set clock_slew_limit {}
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
catch {rename ::set_max_transition ""}
proc ::sta::set_max_transition {args} {
  ::sta::sdc_set_max_transition {*}$args
  set clock_path [expr {"-clock_path" in $args}]
  set data_path [expr {"-data_path" in $args}]
  set values [lsearch -all -inline -not -glob $args -*]
  set value [lindex $values 0]
  foreach object [lrange $values 1 end] {
    foreach item $object {
      if {[catch {::sta::object_type $item} type] || $type ne "Clock"} {
        continue
      }
      set name [::get_name $item]
      if {$clock_path || !$data_path} {
        set seconds [::sta::time_ui_sta $value]
        if {![info exists ::clock_slew_limit($name)] || $seconds < $::clock_slew_limit($name)} {
          set ::clock_slew_limit($name) $seconds
        }
      }
    }
  }
}
interp alias {} ::set_max_transition {} ::sta::set_max_transition

# Constraints with the tree built
# Variables that the SDC sets reach the global namespace, so this script's own are put back after it.
set ::clock_tree_built 1
set kept {}
foreach name [info globals] {
  if {[info exists ::$name] && ![array exists ::$name]} {
    dict set kept $name [set ::$name]
  }
}
read_sdc $sdc
dict for {name value} $kept {
  set ::$name $value
}
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]

# Parasitics
# SPEF when given, the kit's extraction rules on a routed database, else the placement estimate
set spef_variable CLOCK_SPEF_[string toupper $corner]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  if {![file exists $::env($spef_variable)]} {
    stop "$::env($spef_variable) is missing"
  }
  read_spef $::env($spef_variable)
  figure "parasitics from $::env($spef_variable)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$corner.spef
  read_spef $out_dir/$corner.spef
  figure "parasitics extracted from the routed database into $out_dir/$corner.spef"
} else {
  estimate_parasitics -placement
  figure "parasitics estimated from placement"
}

# Late arrival of a rising clock at a pin
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# Sinks of each clock: register and SRAM clock pins, without clock gates
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

if {$mode eq "func" && "trees" in $sections} {

  # Insertion and skew of each clock
  set insertion {}
  foreach clock {core_clk ctrl_clk rx_fclk} {
    set sinks [clock_sinks $clock]
    if {[llength $sinks] == 0} {
      stop "$clock has no sinks"
    }
    set memories 0
    set arrivals {}
    foreach pin $sinks {
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        incr memories
      }
      lappend arrivals [arrival $pin]
    }
    lassign [summary $arrivals] low mean high spread
    dict set insertion $clock $mean
    figure [format "%s: %d sinks (%d SRAM), arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $clock [llength $sinks] $memories $low $mean $high $spread]
    if {$clock eq "core_clk"} {
      set macro_count [llength [lmap inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set inst } else continue
      }]]
      if {$memories != $macro_count} {
        figure "core_clk reaches $memories of $macro_count SRAM clock pins: MISS"
        lappend misses core_clk_sram_sinks
      }
      judge "core_clk skew" $spread $core_skew_max
      judge "core_clk insertion" $high $core_insertion_max
    }
  }
  judge "ctrl_clk to core_clk mean insertion difference" \
    [expr {abs([dict get $insertion ctrl_clk] - [dict get $insertion core_clk])}] $ctrl_core_difference_max
}

if {$mode eq "func" && "lanes" in $sections} {

  # Capture flops, traced from each lane's pins through buffers and inverters
  set rx_sinks {}
  foreach pin [clock_sinks rx_fclk] {
    dict set rx_sinks [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
  set passing {}
  proc passes_through {master} {
    if {![dict exists $::passing $master]} {
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      dict set ::passing $master [expr {$lib_cell ne "" && \
        ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    return [dict get $::passing $master]
  }

  proc capture_flops {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      stop "port $port is missing"
    }
    set found {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $::rx_sinks [$inst getName]]} {
            lappend found [$inst getName]
          } elseif {[passes_through [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return [lsort -unique $found]
  }

  set lane_rows {}
  set all_arrivals {}
  set capture_names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set ports {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend ports "rx_data\[$bit\]"
    }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
      lappend ports "rx_side\[$bit\]"
    }
    set arrivals {}
    foreach port $ports {
      set flops [capture_flops $port]
      if {[llength $flops] != 1} {
        stop "$port reaches [llength $flops] rx_fclk registers through buffers, not one"
      }
      set flop [lindex $flops 0]
      lappend arrivals [arrival [dict get $rx_sinks $flop]]
      lappend capture_names $flop
      figure [format "rx_fclk lane %d port %s flop %s arrival %.1f ps" $lane $port $flop [lindex $arrivals end]]
    }
    if {[llength $arrivals] != $lane_bits} {
      stop "lane $lane has [llength $arrivals] capture flops, not $lane_bits"
    }
    lassign [summary $arrivals] low mean high spread
    lappend lane_rows [list $lane $low $high $spread]
    lappend all_arrivals {*}$arrivals
    figure [format "rx_fclk lane %d: %d capture flops, arrival min %.1f max %.1f ps, spread %.1f ps" \
      $lane [llength $arrivals] $low $high $spread]
    judge "rx_fclk lane $lane spread" $spread $lane_spread_max
  }
  lassign [summary $all_arrivals] low mean high spread
  judge "rx_fclk capture insertion" $high $capture_insertion_max
  judge "rx_fclk spread across lanes" $spread $lanes_spread_max

  # Capture flops against the mean of every rx_fclk register
  # Sign-off takes each register's clock latency midway between early and late, and the mean over all registers of
  # the clock, so the FIFO's gated entries weigh in far more than the capture flops.
  proc middle {pin} {
    return [expr {([arrival $pin] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set register_mean [lindex [summary [lmap pin [clock_sinks rx_fclk] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    middle $pin
  }]] 1]
  set window [expr {max($port_window_min, $port_window_pct / 100.0 * [get_property [get_clocks rx_fclk] period])}]
  set offsets {}
  set outside 0
  dict for {name pin} $rx_sinks {
    if {[lsearch -exact $capture_names $name] < 0} {
      continue
    }
    set offset [expr {[middle $pin] - $register_mean}]
    lappend offsets $offset
    if {abs($offset) > $window} {
      incr outside
    }
  }
  lassign [summary $offsets] early _ late
  figure [format "rx_fclk capture flops from %.1f to %.1f ps of the registers' mean %.1f ps, %d outside %.1f ps" \
    $early $late $register_mean $outside $window]
  judge "rx_fclk capture window" [expr {max(-$early, $late)}] $window

  # Write the lane table
  set csv_path $out_dir/rx_lanes_$corner.csv
  set channel [open $csv_path w]
  puts $channel "lane,min_ps,max_ps,spread_ps"
  foreach row $lane_rows {
    puts $channel [format "%d,%.1f,%.1f,%.1f" {*}$row]
  }
  puts $channel [format "all,%.1f,%.1f,%.1f" $low $high $spread]
  close $channel

  set corner_name [dict get {slow "slow (SS, 0.63 V, 100 C)" typical "typical (TT)" fast "fast (FF)"} $corner]
  set rst_path $out_dir/rx_lanes_$corner.rst
  set channel [open $rst_path w]
  puts $channel ".. list-table:: Arrival of rx_fclk at the capture flops, $corner_name corner, $stage (ps)"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  puts $channel "   * - Lane"
  puts $channel "     - Min"
  puts $channel "     - Max"
  puts $channel "     - Spread"
  foreach row [concat $lane_rows [list [list All $low $high $spread]]] {
    puts $channel "   * - [lindex $row 0]"
    foreach value [lrange $row 1 end] {
      puts $channel [format "     - %.1f" $value]
    }
  }
  close $channel
  figure "wrote $csv_path and $rst_path"
}

# Slew at every pin of each clock tree
if {"slews" in $sections} {
  set network_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend network_pins $pin
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    set limit ""
    if {[info exists clock_slew_limit($name)]} {
      set limit [expr {$clock_slew_limit($name) * 1e12}]
    }
    foreach pin $network_pins {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] < 0} {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
        if {$over <= 5} {
          figure [format "%s slew %.1f ps at %s over %.1f" $name $slew [get_full_name $pin] $limit]
        }
      }
    }
    if {$count == 0} {
      stop "no clock tree pins found for $name"
    }
    if {$limit eq ""} {
      figure [format "%s: %d tree pins, worst slew %.1f ps at %s, the SDC sets no clock-path limit" \
        $name $count $worst $worst_pin]
    } else {
      figure [format "%s: %d tree pins, %d over the limit" $name $count $over]
      judge "$name clock-path slew at $worst_pin" $worst $limit
    }
  }
}

# Slew at every register clock pin at the typical corner
if {$corner eq "typical"} {
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_pin_slew_max} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  figure [format "%d of %d register clock pins over %.1f ps of slew" $over [llength $pins] $clock_pin_slew_max]
  judge "clock-pin slew at $worst_pin" $worst $clock_pin_slew_max
}

# Verdict of this corner and mode
if {[llength $misses] > 0} {
  if {[setting CLOCK_ESTIMATE 0]} {
    figure "[llength $misses] figures beyond their limits (an estimate)"
  } else {
    puts "CLOCK REPORT FAIL: $tag: [llength $misses] misses"
  }
  exit 3
}
puts "clock report: $tag: every figure within its limit"
exit 0
