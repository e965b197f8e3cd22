# Repeaters on the nets whose routed wires are too long for their drivers (sourced by eco.tcl)
#
# Release 1.1's sign-off read 222 load pins over the 320 ps slew limit at SS and one driver, _109276_ (AOI21x1),
# 0.12 fF over its capacitance limit at FF (signoff-10b). On its swapped layout, of the 50 nets of 30 um or more that
# read over 320 ps, 40 were 100 um or longer: BUFx12f repeaters of the placement 118 to 134 um apart, BUFx2 drivers of
# ten loads over 100 to 170 um, and flops and single gates, _109276_ among them, driving one or two loads 100 um away.
# The wire sets those slews, and the repair session's repair_design does not see it, since it reads no wire estimate
# (EST-0027): it left 223 pins over the limit on the release route's extraction. A longest wire for repair_design
# took every net of the die over its length and put 3,055 repeaters on 2,409 nets, most of them on paths that had no
# miss and some on critical ones, where they were timed as wires of no length until routed, and setup at SS fell to
# -236.6 ps (run eco-06).
#
# This step therefore takes only the nets whose wires are long for their drivers, after the timing repair: those whose
# extraction reads a load over repeat_slew_ps at SS, and those whose farthest load lies beyond a distance set by the
# driver's strength and fanout. The route of the whole die that follows gives every net new wires, so the release
# route's extraction alone misses nets: of the 308 nets over 280 ps on release 1.1's swapped layout, 93 read 230 ps or
# less on its route or gained no repeater when the extraction alone chose (a trial of this step outside the flow).
# Each net is broken by distance: the loads farther from the source than its reach go behind a repeater on a shortest
# path to their centre, at the first of the equal steps of at most that reach and off the macros, and the repeater's
# own net is broken the same way. Loads that spread wider than the reach beyond it are cut into groups first, each
# with its own repeater. A weak driver of several loads within its reach hands them to a repeater at its side, and a
# leaf of many loads within reach is cut into groups of at most repeat_group_um, each but the driver's nearest behind
# a repeater. With lower thresholds (230 ps, 100 and 60 um, eight and six loads over 40 um) and a repeater beside
# every weak driver, the step put 4,648 repeaters on 3,383 nets and the legalizer found no place for a register of
# the first parity column bank (a trial of this stage's repair session outside the flow).

# Nets whose worst load reads over this at SS on the route's extraction (the limit is 320 ps)
set repeat_slew_ps 260
# Or whose farthest load from the driver lies beyond these, by the driver's strength, or that drive many loads over a
# shorter span. With these thresholds the selection, read on release 1.1's repaired placement and route, held 46 of
# the 50 nets over 320 ps and 134 of the 148 over 300 ps on its swapped layout, _109276_'s net among them, in about
# 1,930 nets (an analysis outside the flow); the four left out were an INVx1 and an INVx2 of two and four loads 58
# and 74 um away, a BUFx4f of seven loads 107 um away, and a flop of four loads 33 um away, which read 408.6 ps
set repeat_strong_select_um 110
set repeat_weak_select_um 80
set repeat_fanout_select_um 50
set repeat_strong_fanout 30
set repeat_weak_fanout 8
# Reach of a driver: the repeater and the strong buffers and inverters of the placement's own repair drive 65 um
# (a BUFx12f over 124 to 131 um read 240 to 519 ps on that layout, and a wire's slew grows with the square of its
# length), other cells 45 um
set repeat_reach_um 65
set repeat_weak_reach_um 45
set repeat_group_um 30
set repeat_reach_scale 1.0
# Repeater cell; a driver with less than repeat_fast_slack_ps of setup slack at SS gets the SLVT flavor
set repeat_cell_slow BUFx12f_ASAP7_75t_L
set repeat_cell_fast BUFx12f_ASAP7_75t_SL
set repeat_fast_slack_ps 100
# Keep-out around each macro for a repeater's place on a long net, so that the legalizer does not push it far from
# its wires; and the share of each bin's area that cells and repeaters may fill
set repeat_macro_halo_um 3
set repeat_bin_um 10
set repeat_bin_density 0.8
set repeat_fence_density 0.76

proc repeat_is_strong {master_name} {
  return [regexp {^(BUF|INV)x([4-9]|[1-9][0-9])} $master_name]
}

proc repeat_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A point on a shortest path from a to b at distance h from a, off every macro's keep-out: on the points of that
# distance within the box of a and b, the one nearest the straight line; failing that, at a shorter or longer distance
proc repeat_point {a b h boxes} {
  lassign $a ax ay
  lassign $b bx by
  set adx [expr {abs($bx - $ax)}]
  set ady [expr {abs($by - $ay)}]
  set sx [expr {$bx >= $ax ? 1 : -1}]
  set sy [expr {$by >= $ay ? 1 : -1}]
  foreach scale {1.0 0.85 1.15 0.7 1.3 0.55 0.4} {
    set hh [expr {$h * $scale}]
    if {$hh >= $adx + $ady} {
      continue
    }
    set low [expr {max(0.0, $hh - $ady)}]
    set high [expr {min($hh, double($adx))}]
    set centre [expr {$hh * $adx / double($adx + $ady)}]
    set candidates [list $centre]
    for {set k 1} {$k <= 16} {incr k} {
      foreach sign {-1 1} {
        set along [expr {$centre + $sign * $k * ($high - $low) / 16.0}]
        if {$along >= $low && $along <= $high} {
          lappend candidates $along
        }
      }
    }
    foreach along $candidates {
      set x [expr {round($ax + $sx * $along)}]
      set y [expr {round($ay + $sy * ($hh - $along))}]
      set inside 0
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set inside 1
          break
        }
      }
      if {!$inside && [repeat_bin_take $x $y]} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# Whether a repeater may stand at a point: its bin, and its fence if any, have room left, which the repeater then
# takes
proc repeat_bin_take {x y} {
  set key "[expr {$x / $::repeat_bin}] [expr {$y / $::repeat_bin}]"
  set used [expr {[dict exists $::repeat_bins $key] ? [dict get $::repeat_bins $key] : 0}]
  set area [expr {[$::repeat_master_now getWidth] * [$::repeat_master_now getHeight]}]
  if {$used + $area > $::repeat_bin_density * $::repeat_bin * $::repeat_bin} {
    incr ::repeat_bins_full
    return 0
  }
  set index 0
  foreach fence $::repeat_fences {
    lassign $fence left bottom right top room
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      if {$room < $area} {
        incr ::repeat_fences_full
        return 0
      }
      lset ::repeat_fences $index 4 [expr {$room - $area}]
      break
    }
    incr index
  }
  dict set ::repeat_bins $key [expr {$used + $area}]
  return 1
}

# A repeater of master on a new net, fed by net, that takes the given load terminals; placed at point
proc repeat_insert {net master point iterms} {
  set block [ord::get_db_block]
  set index [incr ::repeat_count]
  set inst [odb::dbInst_create $block $master repeat_$index]
  set new_net [odb::dbNet_create $block repeat_net_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $new_net
}

# Break one net by distance from its source; depth counts the repeaters already behind the driver
proc repeat_net {net source strong master boxes flagged depth} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {($strong ? $::repeat_reach_um : $::repeat_weak_reach_um) * $::repeat_reach_scale * $dbu}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  set far {}
  foreach load $loads {
    if {[repeat_distance $source $load] > $reach} {
      lappend far $load
    }
  }
  set added 0
  if {[llength $far] == 0} {
    if {!$flagged || [llength $loads] < 4} {
      return 0
    }
    # Every load within reach: cut the loads into groups, and each group but the driver's nearest takes a repeater
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set parts [expr {min([llength $loads], max(2, int(ceil($span / double($::repeat_group_um * $dbu)))))}]
    set groups [cluster_points $loads $parts $axis]
    set nearest_group -1
    set nearest_distance Inf
    set index 0
    foreach group $groups {
      foreach load $group {
        if {[repeat_distance $source $load] < $nearest_distance} {
          set nearest_distance [repeat_distance $source $load]
          set nearest_group $index
        }
      }
      incr index
    }
    set index 0
    foreach group $groups {
      if {$index != $nearest_group} {
        set x 0
        set y 0
        foreach load $group {
          incr x [lindex $load 0]
          incr y [lindex $load 1]
        }
        set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set point [lrange [lindex [lsort -integer -index 0 [lmap load $group {
          list [repeat_distance $centre $load] [lindex $load 0] [lindex $load 1]
        }]] 0] 1 2]
        if {[repeat_bin_take {*}$point]} {
          repeat_insert $net $master $point [lmap load $group {lindex $load 2}]
          incr added
        }
      }
      incr index
    }
    return $added
  }
  if {$depth >= 4} {
    return 0
  }
  # Far loads wider than the reach are cut into groups, each behind its own repeater
  set xs [lsort -integer [lmap load $far {lindex $load 0}]]
  set ys [lsort -integer [lmap load $far {lindex $load 1}]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {$span > $reach} {
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set groups [cluster_points $far [expr {min([llength $far], int(ceil($span / double($reach))))}] $axis]
  } else {
    set groups [list $far]
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    # The first step is at most the source's own reach
    set distance [repeat_distance $source $centre]
    set steps [expr {max(2, int(ceil($distance / double($::repeat_reach_um * $::repeat_reach_scale * $dbu))))}]
    set point [repeat_point $source $centre [expr {min($reach, $distance / double($steps))}] $boxes]
    if {$point eq {}} {
      continue
    }
    set new_net [repeat_insert $net $master $point [lmap load $group {lindex $load 2}]]
    incr added
    incr added [repeat_net $new_net $point 1 $master $boxes 0 [expr {$depth + 1}]]
  }
  return $added
}

proc repeat_long_nets {slew_ps} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [expr {round($::repeat_macro_halo_um * $dbu)}]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
    }
  }
  # Repeaters gather where many long nets cross: with a budget for each fence alone, more than 30 repeaters of as many nets fell
  # within 10 um of each other in the first parity channel, and the legalizer found no place for one of its
  # registers (a trial of this stage's repair session outside the flow). Each bin of repeat_bin_um a side therefore
  # takes repeaters up to repeat_bin_density of its area, cells and repeaters together.
  set ::repeat_bin [expr {round($::repeat_bin_um * $dbu)}]
  set ::repeat_bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict incr ::repeat_bins "[expr {$x / $::repeat_bin}] [expr {$y / $::repeat_bin}]" \
      [expr {[$master getWidth] * [$master getHeight]}]
  }
  set ::repeat_bins_full 0
  # A fence holds registers placed dense, and its free rows lie in short gaps between locked cells: with repeaters up
  # to 78% of a parity channel's area, 0.7 um2 short of that in the first, the legalizer found no place in it (a
  # trial of this stage's repair session outside the flow); at 76% and 73% it placed every cell (two more trials).
  # Each fence therefore takes repeaters only up to repeat_fence_density of its area.
  set ::repeat_fences {}
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      lappend ::repeat_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [expr {$::repeat_fence_density * ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    set index 0
    foreach fence $::repeat_fences {
      lassign $fence left bottom right top room
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        lset ::repeat_fences $index 4 [expr {$room - [$master getWidth] * double([$master getHeight])}]
        break
      }
      incr index
    }
  }
  set ::repeat_fences_full 0
  set slow_master [[ord::get_db] findMaster $::repeat_cell_slow]
  set fast_master [[ord::get_db] findMaster $::repeat_cell_fast]
  set ::repeat_boxes $boxes
  set ::repeat_slow_master $slow_master
  set ::repeat_fast_master $fast_master
  if {$slow_master eq "NULL" || $fast_master eq "NULL"} {
    error "eco: no master $::repeat_cell_slow or $::repeat_cell_fast"
  }
  # The nets first, then the edits, so that no edit moves a slew that the selection reads
  set selected {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set worst 0.0
    set clock 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      lappend loads $iterm
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $clock || [llength $loads] == 0 || [[$driver getInst] getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set source [list $x $y]
    set far 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, [repeat_distance $source [list $x $y]] / double($dbu))}]
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    set strong [repeat_is_strong $driver_master]
    set count [llength $loads]
    set reason ""
    if {$worst > $slew_ps} {
      set reason slew
    } elseif {$strong && ($far > $::repeat_strong_select_um || ($count >= $::repeat_strong_fanout && $far > $::repeat_fanout_select_um))} {
      set reason length
    } elseif {!$strong && ($far > $::repeat_weak_select_um || ($count >= $::repeat_weak_fanout && $far > $::repeat_fanout_select_um))} {
      set reason length
    }
    if {$reason eq ""} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    lappend selected [list $net $driver $source $driver_master $strong $count $far $worst $slack $reason]
  }
  set lines {}
  foreach item $selected {
    lassign $item net driver source driver_master strong count far worst slack reason
    set master [expr {[string is double -strict $slack] && $slack < $::repeat_fast_slack_ps ? $fast_master : $slow_master}]
    set ::repeat_master_now $master
    set added 0
    set target $net
    if {!$strong && $far <= $::repeat_weak_reach_um && $count >= 4 && [repeat_bin_take {*}$source]} {
      # A weak driver of several loads within its reach hands them to a repeater at its side
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      set target [repeat_insert $net $master $source $loads]
      set added 1
      set strong 1
    }
    # Loads within reach are split into groups only on the leaves of many loads
    incr added [repeat_net $target $source $strong $master $boxes [expr {$count >= $::repeat_strong_fanout}] 0]
    lappend lines [format "%s %s %d %.1f %.1f %s %s %d" [$net getName] $driver_master $count $far $worst $slack $reason \
      $added]
  }
  return $lines
}

# Second pass, on the global route's estimate of the repaired placement
# The route of the whole die follows a global route of this placement, whose estimate read wire2664/A at 412 ps
# against 519 ps after the detailed route on release 1.1's repair (a global route of its repaired placement outside
# the flow), and which sees the nets that the first pass cannot: a long way round a macro or a bank, or many loads
# close by. Each net whose estimate reads a load or its driver over slew_ps is taken again at a shorter reach: a
# weak driver hands its loads to a repeater at its side, and the loads beyond the shorter reach, or the groups of a
# net of several loads, go behind repeaters as in the first pass.
proc repeat_estimated_nets {slew_ps scale} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes $::repeat_boxes
  set selected {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set worst 0.0
    set clock 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr count
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $clock || $count == 0 || $worst <= $slew_ps
        || [[$driver getInst] getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend selected [list $net $driver $worst [get_property $pin slack_max]]
  }
  set lines {}
  set ::repeat_reach_scale $scale
  foreach item $selected {
    lassign $item net driver worst slack
    set master [expr {[string is double -strict $slack] && $slack < $::repeat_fast_slack_ps ? $::repeat_fast_master \
      : $::repeat_slow_master}]
    set ::repeat_master_now $master
    lassign [$driver getAvgXY] found x y
    set source [list $x $y]
    set driver_master [[[$driver getInst] getMaster] getName]
    set strong [repeat_is_strong $driver_master]
    set count [expr {[llength [$net getITerms]] - 1}]
    set added 0
    set target $net
    if {!$strong && [repeat_bin_take {*}$source]} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      set target [repeat_insert $net $master $source $loads]
      set added 1
      set strong 1
    }
    incr added [repeat_net $target $source $strong $master $boxes [expr {$count >= 4}] 0]
    lappend lines [format "%s %s %d %.1f %s estimate %d" [$net getName] $driver_master $count $worst $slack $added]
  }
  set ::repeat_reach_scale 1.0
  return $lines
}
