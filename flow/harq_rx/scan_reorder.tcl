# Scan chain order by clock arrival

# Lockup latch of the stitch, in any drive strength and flavor that the placement's repair gave it
proc lockup_master {master} {
  return [string match [regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} $::scan_lockup_master {x*_ASAP7_75t_*}] $master]
}

# Trace a chain from its scan_out port back to its scan_in port
# Returns the flops in shift order, the net that feeds the first SI, the scan_out port, the buffers passed on the
# way, and the lockup latch with the number of flops ahead of it.
proc scan_reorder_trace {block index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    error "scan reorder: no connected port scan_out\[$index\]"
  }
  set net [$scan_out getNet]
  set exit $scan_out
  set flops {}
  set buffers {}
  set latch ""
  set behind 0
  set seen {}
  while {1} {
    if {[dict exists $seen [$net getName]]} {
      error "scan reorder: chain $index loops at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { $bterm getName } else continue
      }]
      if {$ports ne [list "scan_in\[$index\]"]} {
        error "scan reorder: chain $index reaches '$ports' at net [$net getName], not scan_in\[$index\]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      set sink [$inst findITerm SI]
    } elseif {[string match BUF* $master]} {
      lappend buffers $inst
      set sink [$inst findITerm A]
    } elseif {[lockup_master $master] && $latch eq ""} {
      set latch $inst
      set behind [llength $flops]
      set sink [$inst findITerm D]
    } else {
      error "scan reorder: chain $index passes $master [$inst getName], which is neither a scan flop nor a buffer"
    }
    set net [$sink getNet]
    if {$net eq "NULL"} {
      error "scan reorder: chain $index stops at [$inst getName], whose input is open"
    }
  }
  if {[llength $flops] == 0} {
    error "scan reorder: chain $index holds no flop"
  }
  set flops [lreverse $flops]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set segment [expr {$latch eq "" ? 0 : [llength $flops] - $behind}]
  return [list $flops $head $exit $buffers $latch $segment]
}

# Cut a chain into units, a synchronizer's first stage and its second stage as one
proc scan_reorder_units {index flops sync_first sync_last} {
  set stage_names [list [string trim $sync_first *] [string trim $sync_last *]]
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set name [$inst getName]
    if {[string match $sync_first $name]} {
      if {$position == [llength $flops] - 1} {
        error "scan reorder: chain $index ends on the first stage $name"
      }
      set partner [lindex $flops [expr {$position + 1}]]
      if {[$partner getName] ne [string map $stage_names $name]} {
        error "scan reorder: chain $index has [$partner getName], not the second stage, after $name"
      }
      lappend units [list $inst $partner]
      incr position
    } elseif {[string match $sync_last $name]} {
      error "scan reorder: chain $index has the second stage $name without its first stage ahead of it"
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Centre of an instance in microns
proc scan_reorder_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Wire length and arrival inversions along an order of flops
# A link counts as inverted when the SI flop's clock arrives more than the tolerance after its feeder's.
proc scan_reorder_measure {flops arrivals tolerance} {
  set length 0.0
  set inverted 0
  set previous ""
  foreach inst $flops {
    lassign [scan_reorder_centre $inst] x y
    set name [$inst getName]
    if {$previous ne ""} {
      lassign $previous previous_name previous_x previous_y
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {[dict get $arrivals $name] > [dict get $arrivals $previous_name] + $tolerance} {
        incr inverted
      }
    }
    set previous [list $name $x $y]
  }
  return [list $length $inverted]
}

# Order one chain's units: leaf groups by falling arrival, groups of one arrival bin by location, and each group
# by nearest neighbour
proc scan_reorder_plan {units arrivals bin start} {
  set groups {}
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }

  # Arrival and centre of each leaf group
  set entries {}
  dict for {leaf members} $groups {
    set arrival 0.0
    set sum_y 0.0
    foreach unit $members {
      set arrival [expr {$arrival + [dict get $arrivals [[lindex $unit 0] getName]]}]
      set sum_y [expr {$sum_y + [lindex [scan_reorder_centre [lindex $unit 0]] 1]}]
    }
    lappend entries [list $leaf [expr {$arrival / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set entries [lsort -real -decreasing -index 1 $entries]

  # Cut the groups into bins of nearby arrival
  set bins {}
  set current {}
  set bin_top ""
  foreach entry $entries {
    if {$bin_top ne "" && [lindex $entry 1] < $bin_top - $bin} {
      lappend bins $current
      set current {}
      set bin_top ""
    }
    if {$bin_top eq ""} {
      set bin_top [lindex $entry 1]
    }
    lappend current $entry
  }
  lappend bins $current

  # Walk each bin from the end nearer the last flop
  lassign $start position_x position_y
  set order {}
  foreach members $bins {
    set members [lsort -real -index 2 $members]
    set low [lindex $members 0 2]
    set high [lindex $members end 2]
    if {abs($position_y - $high) < abs($position_y - $low)} {
      set members [lreverse $members]
    }
    foreach entry $members {
      set left {}
      foreach unit [dict get $groups [lindex $entry 0]] {
        lappend left [list $unit {*}[scan_reorder_centre [lindex $unit 0]]]
      }
      while {[llength $left] > 0} {
        set best 0
        set best_distance Inf
        set position 0
        foreach candidate $left {
          set distance [expr {abs([lindex $candidate 1] - $position_x) + abs([lindex $candidate 2] - $position_y)}]
          if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set unit [lindex $left $best 0]
        set left [lreplace $left $best $best]
        lappend order {*}$unit
        lassign [scan_reorder_centre [lindex $unit end]] position_x position_y
      }
    }
  }
  return $order
}

# Reorder every chain within its own flops and ports so that each SI is fed from a flop whose clock arrives no
# earlier than its own
proc scan_reorder {chains sync_first sync_last bin} {
  set block [ord::get_db_block]
  set tolerance 5.0
  set length_before 0.0
  set length_after 0.0
  set inverted_before 0
  set inverted_after 0
  set removed 0
  set lengths {}

  # Trace every chain and check its units before touching the netlist
  set traced {}
  for {set index 0} {$index < $chains} {incr index} {
    lassign [scan_reorder_trace $block $index] flops head exit buffers latch segment
    if {$latch ne "" && ($segment == 0 || $segment == [llength $flops])} {
      error "scan reorder: chain $index has its lockup latch at an end"
    }
    set head_units [scan_reorder_units $index [lrange $flops 0 [expr {$segment - 1}]] $sync_first $sync_last]
    set units [scan_reorder_units $index [lrange $flops $segment end] $sync_first $sync_last]
    lappend traced [list $flops $head $exit $buffers $units $latch $segment $head_units]
  }

  # Late clock arrival at every flop
  set arrivals {}
  foreach entry $traced {
    foreach inst [lindex $entry 0] {
      set name [$inst getName]
      dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
  }

  # Rewire each chain in its new order
  set index 0
  foreach entry $traced {
    lassign $entry flops head exit buffers units latch segment head_units
    lassign [scan_reorder_measure $flops $arrivals $tolerance] length inverted
    set length_before [expr {$length_before + $length}]
    incr inverted_before $inverted

    # Start the walk at the driver of the first SI
    set feeder [$head getFirstOutput]
    if {$feeder ne "NULL"} {
      set start [scan_reorder_centre [$feeder getInst]]
    } else {
      set start [scan_reorder_centre [lindex $flops 0]]
    }
    # Order the segment ahead of the lockup latch on its own, so that it stays whole at the chain's head
    set segment_order {}
    if {$latch ne ""} {
      set segment_order [scan_reorder_plan $head_units $arrivals $bin $start]
      set start [scan_reorder_centre $latch]
    }
    set order [scan_reorder_plan $units $arrivals $bin $start]

    set previous $head
    foreach inst $segment_order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {$latch ne ""} {
      set pin [$latch findITerm D]
      $pin disconnect
      $pin connect $previous
      set previous [[$latch findITerm Q] getNet]
    }
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set order [concat $segment_order $order]
    # Move the port itself to the new last flop
    # A buffer between the old last flop and the port may also drive that flop's functional loads, so its input stays
    # where it is, and the buffers that fed only the port are removed below.
    $exit disconnect
    $exit connect $previous

    # Check the chain as wired against its old flops
    lassign [scan_reorder_trace $block $index] rewired - - - rewired_latch rewired_segment
    scan_reorder_units $index $rewired $sync_first $sync_last
    set old_names [lsort [lmap inst $flops {$inst getName}]]
    set new_names [lsort [lmap inst $rewired {$inst getName}]]
    if {$old_names ne $new_names || [llength $rewired] != [llength $order]} {
      error "scan reorder: chain $index holds [llength $rewired] flops after the reorder, not its own [llength $flops]"
    }
    set old_segment [lsort [lmap inst [lrange $flops 0 [expr {$segment - 1}]] {$inst getName}]]
    set new_segment [lsort [lmap inst [lrange $rewired 0 [expr {$rewired_segment - 1}]] {$inst getName}]]
    if {$rewired_latch ne $latch || $old_segment ne $new_segment} {
      error "scan reorder: chain $index lost its segment ahead of the lockup latch"
    }
    lassign [scan_reorder_measure $rewired $arrivals $tolerance] length inverted
    set length_after [expr {$length_after + $length}]
    incr inverted_after $inverted
    lappend lengths [llength $rewired]

    # Remove buffers that fed only an SI that now takes its feeder's net
    # Name the buffers rather than hold them, since one can be reached twice and is gone the second time
    set pending [lmap buffer $buffers {$buffer getName}]
    while {[llength $pending] > 0} {
      set next {}
      foreach name $pending {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
          continue
        }
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 0} {
          continue
        }
        set input [[$buffer findITerm A] getNet]
        foreach iterm [$buffer getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
        }
        odb::dbNet_destroy $output
        odb::dbInst_destroy $buffer
        incr removed
        if {$input ne "NULL"} {
          set driver [$input getFirstOutput]
          if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend next [[$driver getInst] getName]
          }
        }
      }
      set pending [lsort -unique $next]
    }
    incr index
  }

  step [format "scan reorder: %d chains of %d to %d flops, SI length %.0f um before and %.0f um after,\
links with a later clock than their feeder by over %.0f ps %d before and %d after, %d buffers removed" \
    $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $length_before $length_after \
    $tolerance $inverted_before $inverted_after $removed]
}
