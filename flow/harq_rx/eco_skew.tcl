# Clock skew balance
# Sourced by route.tcl before the global route's repair, on the global route's clock wires, and by eco.tcl's repair
# session on the routed extraction. A branch of a clock tree whose sinks all come early is delayed as a whole by small
# buffers ahead of its highest node that can take the delay without passing the tree's latest sink; branches whose
# own sinks span more than the window are left. Sinks are register and SRAM clock pins without clock gates, as the
# project's clock report counts them, and arrivals are read at the slow corner.

# Driver of the net on an instance's clock input, or "" where a port drives it
proc skew_parent {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    }
  }
  return ""
}

proc skew_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "skew: clock tree cell [$inst getName] has no clock input"
}

# Arrival range below each tree cell, and each cell's children, for one clock
proc skew_tree {clock} {
  set low [dict create]
  set high [dict create]
  set children [dict create]
  set roots [dict create]
  set all {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "skew: no clock arrival at [get_full_name $pin]"
    }
    lappend all $arrival
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set child ""
    set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    while {$inst ne ""} {
      set name [$inst getName]
      if {![dict exists $low $name]} {
        dict set low $name $arrival
        dict set high $name $arrival
      } else {
        dict set low $name [expr {min([dict get $low $name], $arrival)}]
        dict set high $name [expr {max([dict get $high $name], $arrival)}]
      }
      if {$child ne ""} {
        dict set children $name $child 1
      }
      set child $name
      set parent [skew_parent $inst]
      if {$parent eq ""} {
        dict set roots $name 1
      }
      set inst $parent
    }
  }
  return [list $low $high $children [dict keys $roots] $all]
}

# Delay early branches of one clock so that its sinks fit in a window below its latest sink
proc balance_clock_skew {clock window_ps stage_estimate_ps passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [skew_tree $clock] low high children roots all
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    set floor [expr {$latest - $window_ps}]
    if {$pass == 1} {
      set first [format "%.1f %.1f" $earliest $latest]
    }
    # Highest cells whose branch is early and can take a stage without passing the latest sink
    set chosen {}
    set pending $roots
    while {[llength $pending] > 0} {
      set next {}
      foreach name $pending {
        set branch_low [dict get $low $name]
        set branch_high [dict get $high $name]
        if {$branch_low >= $floor - $stage_estimate_ps / 2} {
          continue
        }
        if {$branch_high + $stage_estimate_ps <= $latest} {
          lappend chosen $name
        } elseif {[dict exists $children $name]} {
          lappend next {*}[dict keys [dict get $children $name]]
        }
      }
      set pending $next
    }
    if {[llength $chosen] == 0} {
      break
    }
    foreach name $chosen {
      set inst [$block findInst $name]
      set input [skew_input $inst]
      set pin [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
      lassign [$inst getLocation] x y
      insert_buffer -load_pins $pin -buffer_cell $::clock_delay_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_skew_delay
      set buffer [[[$input getNet] getFirstOutput] getInst]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend inserted $buffer
    }
    step [format "skew: %s pass %d: sinks %.1f to %.1f ps, a delay stage ahead of %d branches: %s" $clock $pass \
      $earliest $latest [llength $chosen] [join $chosen {, }]]
  }
  lassign [skew_tree $clock] low high children roots all
  set last [format "%.1f %.1f" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return [list $first $last $inserted]
}
