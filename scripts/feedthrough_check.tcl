# Feedthrough stage check

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common.tcl
source $project_dir/flow/harq_rx/setup.tcl

set width 272
set stages 2
set data_pins {D}
set scan_pins {SI}
set inverted_outputs {QN}
set reports_max 10

proc stop {text} {
  puts "FEEDTHROUGH FAIL: $text"
  exit 1
}

# Netlist, from a database or a Verilog file
set build_dir [expr {[info exists ::env(FEED_BUILD)] ? $::env(FEED_BUILD) : "build/feedthrough"}]
file mkdir $build_dir
suppress_message STA 1212
if {[info exists ::env(FEED_DB)] && $::env(FEED_DB) ne ""} {
  set source $::env(FEED_DB)
  if {![file exists $source]} {
    stop "$source is missing"
  }
  read_db $source
  foreach lib [concat [kit_liberty slow $vt_flavors] [macro_liberty]] {
    read_liberty $lib
  }
} elseif {[info exists ::env(FEED_NETLIST)] && $::env(FEED_NETLIST) ne ""} {
  set source $::env(FEED_NETLIST)
  if {![file exists $source]} {
    stop "$source is missing"
  }
  load_kit slow
  read_verilog $source
  link_design $design_top
} else {
  stop "set FEED_DB or FEED_NETLIST"
}
set block [ord::get_db_block]
puts "feedthrough: tracing $width bits in $source"

# Registers on the rising edge of core_clk, and all others
create_clock -name core_clk -period 1176.47 [get_ports core_clk]
foreach clock_port {ctrl_clk rx_fclk} {
  create_clock -name $clock_port -period 1000 [get_ports $clock_port]
}
set core_registers {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
  dict set core_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
set other_registers {}
foreach pin [all_registers -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {![dict exists $core_registers $name]} {
    dict set other_registers $name 1
  }
}
puts "feedthrough: [dict size $core_registers] registers on the rising edge of core_clk"

# Kind of each cell master: buffer, inverter or other
set kinds {}
proc master_kind {master} {
  if {![dict exists $::kinds $master]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
      set kind inverter
    }
    dict set ::kinds $master $kind
  }
  return [dict get $::kinds $master]
}

# Follow a net through buffers and inverters to its functional loads
# Returns a list of {kind name inversions}, with kind register, port or other.
proc loads_of {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $::core_registers $name] || [dict exists $::other_registers $name]} {
      if {$pin in $::scan_pins} {
        continue
      }
      if {$pin in $::data_pins && [dict exists $::core_registers $name]} {
        lappend found [list register $name $inversions]
      } else {
        lappend found [list other "$name/$pin ($master)" $inversions]
      }
      continue
    }
    set kind [master_kind $master]
    if {$kind eq "other"} {
      lappend found [list other "$name/$pin ($master)" $inversions]
      continue
    }
    set step [expr {$kind eq "inverter" ? 1 : 0}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[loads_of [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

# Net of a register's output, and whether the output is inverted
proc register_output {name} {
  set inst [$::block findInst $name]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] in $::inverted_outputs}]]
    }
  }
  return $outputs
}

# Trace every bit
set failures 0
set stage_registers {}
for {set bit 0} {$bit < $width} {incr bit} {
  set start "ft_in\[$bit\]"
  set end "ft_out\[$bit\]"
  set bterm [$block findBTerm $start]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "$start is missing or unconnected"
  }
  set net [$bterm getNet]
  set inversions 0
  set path $start
  set problem ""
  for {set stage 1} {$stage <= $stages + 1 && $problem eq ""} {incr stage} {
    set loads [loads_of $net $inversions]
    set registers [lsearch -all -inline -index 0 $loads register]
    set ports [lsearch -all -inline -index 0 $loads port]
    set others [lsearch -all -inline -index 0 $loads other]
    if {[llength $others] > 0} {
      set problem "[lindex $others 0 1] is logic after $path"
      break
    }
    if {$stage <= $stages} {
      if {[llength $ports] > 0 || [llength $registers] != 1} {
        set problem "after $path come [llength $registers] core_clk registers and [llength $ports] ports, not one register"
        break
      }
      lassign [lindex $registers 0] kind name inversions
      lappend path $name
      dict incr stage_registers $name
      set outputs [register_output $name]
      if {[llength $outputs] != 1} {
        set problem "$name has [llength $outputs] connected outputs"
        break
      }
      lassign [lindex $outputs 0] net inverted
      incr inversions $inverted
    } else {
      if {[llength $registers] > 0 || [llength $ports] != 1 || [lindex $ports 0 1] ne $end} {
        set problem "after $path come [llength $registers] registers and the ports [lsearch -all -inline -index 0 $loads port], not $end alone"
        break
      }
      lassign [lindex $ports 0] kind name inversions
      lappend path $name
    }
  }
  if {$problem eq "" && $inversions % 2 != 0} {
    set problem "$end is the inverse of $start"
  }
  if {$problem ne ""} {
    incr failures
    if {$failures <= $reports_max} {
      puts "feedthrough: bit $bit: $problem"
    }
  }
  if {$bit % 68 == 67} {
    puts "feedthrough: [expr {$bit + 1}] bits traced, $failures failed"
  }
}

# Each stage register serves one bit
set shared [dict keys [dict filter $stage_registers script {name count} {expr {$count > 1}}]]
if {[llength $shared] > 0} {
  incr failures [llength $shared]
  puts "feedthrough: [llength $shared] registers serve several bits, for example [lindex $shared 0]"
}

if {$failures > 0} {
  stop "$failures of $width bits are not exactly $stages core_clk register stages"
}
puts "FEEDTHROUGH PASS: all $width bits pass exactly $stages core_clk register stages, [dict size $stage_registers] registers"
exit 0
