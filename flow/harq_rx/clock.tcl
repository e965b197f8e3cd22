# Clock trees of harq_rx

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(BUILD_DIR)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
file mkdir $build_dir/reports
set stage_start [clock seconds]

# Database, both corners and constraints
step "clock: reading the placement"
read_db $build_dir/3_place.odb
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [kit_liberty $corner $vt_flavors] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
read_constraints $sdc_func
set block [ord::get_db_block]

# Put cells that stand inside a fence into its group, so that legalization keeps them there
# Tree, repair and hold buffers join no group, and the legalizer would push those in a parity channel out past
# the banks' ends, 40 um from the flops that they drive.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        break
      }
    }
  }
}

# Upsize the clock gates
# A gate drives its whole branch, so a stronger SLVT gate saves a level of buffers behind it and lets the branch
# meet the flops that hang on the plain tree.
set gate_master ICGx4_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] $gate_master
  }
}

# Build the trees
# SRAM clock pins and clock gates are sinks of the tree with their real load. The tree builder stops with CTS-0118
# on its dummy load cell, so dummy loads are off.
step "clock: building the trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_macro_cluster_size -macro_clustering_max_diameter $clock_macro_cluster_diameter \
  -clustering_exponent $clock_clustering_exponent -dont_use_dummy_load -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Move each tree's first buffers next to its clock pin
# The tree builder places a root buffer at the middle of its sinks, so the port's driver also drives the long wire
# to it. Next to the pin, the port sees only buffer inputs and the root buffers drive the wire.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
foreach clock {core_clk ctrl_clk rx_fclk} {
  set bterm [$block findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $row_height)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2 * $row_height)}]
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setLocation $x $y
  }
}
proc microns {x y} {
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
estimate_parasitics -placement

# Place core_clk's leaf buffers at the centre of their registers
# A clock gate's own tree puts its lowest buffers on the branch points of an H-tree over the gate's registers. The
# read-word gates' registers spread along the whole parity row, so their leaves stood 45 to 90 um from the few
# registers each drives, with up to 133 ps of slew at TT. Such a leaf moves onto its registers and takes the
# strongest clock buffer.
set leaf_master [lindex $clock_buffers end]
set leaf_offset_max [expr {$clock_leaf_offset_max * $dbu}]
set recentred 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set first ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
      set xs {}
      break
    }
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set first [get_pins [$load getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $xs] == 0 || "core_clk" ni [lmap clock [get_property $first clocks] {get_name $clock}]} {
    continue
  }
  set inst [$driver getInst]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [[$inst getMaster] getWidth]) / 2)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > $leaf_offset_max} {
    $inst setLocation $x $y
    if {[[$inst getMaster] getName] ne $leaf_master} {
      replace_cell [get_cells [$inst getName]] $leaf_master
    }
    incr recentred
  }
}
estimate_parasitics -placement
step "clock: $recentred core_clk leaf buffers moved onto their registers"

# Remove the delay buffers of rx_fclk's tree
# The tree builder holds the whole register tree back to the FIFO's gated branches, which puts the capture flops
# near 210 ps, so its delay buffers go and the capture flops are balanced below.
set rx_padding [get_cells -quiet delaybuf_*_rx_fclk]
if {[llength $rx_padding] > 0} {
  remove_buffers {*}$rx_padding
}
estimate_parasitics -placement

# Mean late arrival at a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Register and SRAM clock pins of a clock, clock gates aside
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Nets of a clock's tree above its clock gates, from the port through buffers
proc tree_nets {clock} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return $nets
}

# Clock pins below a net, through buffers
proc branch_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend sinks [pin_of $iterm]
        }
      }
    }
    set pending $next
  }
  return $sinks
}

# Remove tree buffers that drive nothing
proc remove_unloaded {clock} {
  set removed 0
  while {1} {
    set dead {}
    foreach net [tree_nets $clock] {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if {$loads == 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend dead [list [$driver getInst] $net]
      }
    }
    if {[llength $dead] == 0} {
      return $removed
    }
    foreach entry $dead {
      lassign $entry inst net
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# Put a chain of small buffers in front of one clock pin
# With a single load pin, insert_buffer appends a number to the buffer name, so each new buffer is found as the
# driver of the pin's net.
proc delay_chain {pin stages location} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -load_pins $pin -buffer_cell $::clock_delay_buffer -location $location -buffer_name clock_delay
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/A]
  }
  return $stages
}

# Hang each clock gate where its branch meets the plain leaves
# The tree builder times a gate's clock pin like a flop's, so every gated branch came out late by the gate and the
# levels below it, up to 150 ps. Gates whose branches miss the target are grouped by place, and each group moves to
# a tree net of its own that reaches it soonest without being early, through a leaf buffer beside the group when the
# net is far or the group has several gates. An early branch gets small buffers ahead of its gate. Wire delay is only
# estimated here, so this is repeated on the timed result.
proc hang_gates {clock target tolerance radius near} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $clock] getNet]
  set feed_delay 25.0
  set stage_delay 15.0
  set moved 0
  set padded 0
  set rounds 8
  set errors {}
  set settled {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    set gates {}
    foreach net [tree_nets $clock] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend gates [$iterm getInst]
        }
      }
      if {$net ne $port_net} {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        lappend candidates [list $net $x $y [get_property [get_pins [$driver getName]/Y] arrival_max_rise] $driver]
      }
    }

    # Group the late gates, and the first round every gate, by place and wanted arrival
    # The last round only delays early gates, so that no move is left untimed.
    set groups {}
    set early {}
    foreach gate $gates {
      set clock_pin [get_pins [$gate getName]/CLK]
      set branch [mean_arrival [branch_sinks [[$gate findITerm GCLK] getNet]]]
      if {$round > 1 && $branch <= $target + $tolerance} {
        if {$branch < $target - $tolerance} {
          lappend early [list $gate [expr {$target - $branch}]]
        }
        continue
      }
      if {$round == $rounds || [dict exists $settled [$gate getName]]} {
        continue
      }
      set wanted [expr {$target - $branch + [get_property $clock_pin arrival_max_rise]}]
      if {[dict exists $errors [$gate getName]]} {
        set wanted [expr {$wanted - [dict get $errors [$gate getName]]}]
      }
      lassign [$gate getLocation] gate_x gate_y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] members x y group_wanted
        if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) <= $near && abs($group_wanted - $wanted) <= 15} {
          lset groups $index 0 [concat $members [list $gate]]
          lset groups $index 3 [expr {min($group_wanted, $wanted)}]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list [list $gate] $gate_x $gate_y $wanted]
      }
    }

    # Hang each group on the tree net that reaches it soonest without being early, one group to a net
    set plan {}
    set used {}
    foreach group $groups {
      lassign $group members group_x group_y wanted
      set best ""
      set earliest ""
      foreach candidate $candidates {
        lassign $candidate net x y arrival driver
        if {[dict exists $used $net]} {
          continue
        }
        set distance [expr {(abs($x - $group_x) + abs($y - $group_y)) / double($dbu)}]
        if {$distance > $radius} {
          continue
        }
        set feed [expr {$distance > $near || [llength $members] > 1}]
        set reach [expr {$arrival + 0.2 * $distance + ($feed ? $feed_delay : 0)}]
        if {$earliest eq "" || $reach < [lindex $earliest 1]} {
          set earliest [list $net $reach $feed]
        }
        if {$reach <= $wanted && ($best eq "" || $reach > [lindex $best 1])} {
          set best [list $net $reach $feed]
        }
      }
      # A group that no net reaches in time takes the soonest, and stays there
      set soonest [expr {$best eq ""}]
      if {$soonest} {
        set best $earliest
      }
      if {$best eq ""} {
        continue
      }
      lassign $best net reach feed
      if {$soonest} {
        foreach gate $members {
          dict set settled [$gate getName] 1
        }
      }
      dict set used $net 1
      foreach gate $members {
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      lappend plan [list $members $group_x $group_y $feed $reach]
    }
    step [format "clock: %s gates, round %d, %d of %d moved in %d groups, %d early" $clock $round \
      [llength [concat {*}[lmap entry $plan {lindex $entry 0}]]] [llength $gates] [llength $plan] [llength $early]]
    incr moved [llength $plan]
    remove_unloaded $clock
    estimate_parasitics -placement

    # Feed far gates through a leaf buffer and delay early ones
    foreach entry $plan {
      lassign $entry members x y feed reach
      if {$feed} {
        set pins [lmap gate $members {get_pins [$gate getName]/CLK}]
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $::clock_leaf_buffer \
          -location [microns $x $y] -buffer_name ${clock}_gate_feed
      }
    }
    foreach entry $early {
      lassign $entry gate gap
      incr padded [delay_chain [get_pins [$gate getName]/CLK] [expr {round($gap / $stage_delay)}] \
        [microns {*}[$gate getLocation]]]
    }
    estimate_parasitics -placement

    # Keep the estimate's error at each moved gate for its next move
    foreach entry $plan {
      lassign $entry members x y feed reach
      foreach gate $members {
        set error [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $reach}]
        dict set errors [$gate getName] [expr {max(0.0, $error)}]
      }
    }
    if {[llength $plan] == 0 && [llength $early] == 0} {
      break
    }
  }
  return [list $moved $padded]
}

# Delay the early leaves of a clock to a target
# Each leaf net's sinks are timed together, and a chain of small buffers goes in front of the leaf's driver, so the
# leaf's own slew is unchanged. A leaf that a clock gate drives directly gets a leaf buffer first.
proc balance_leaves {clock target tolerance} {
  set block [ord::get_db_block]
  set stage_delay 15.0
  set inserted 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set leaves {}
    foreach pin [clock_sinks $clock] {
      dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set arrivals {}
    dict for {name pins} $leaves {
      lappend arrivals [list $name [mean_arrival $pins]]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set early [lmap entry $arrivals {
      if {[lindex $entry 1] < $target - $tolerance} { set entry } else continue
    }]
    step [format "clock: %s leaves, pass %d, %d leaves, target %.1f ps, %d early by up to %.1f ps" $clock $pass \
      [llength $arrivals] $target [llength $early] [expr {[llength $early] ? $target - [lindex $early 0 1] : 0}]]
    if {[llength $early] == 0} {
      break
    }
    set delayed {}
    foreach entry $early {
      lassign $entry name arrival
      set net [$block findNet $name]
      if {[$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set location [microns {*}[$driver getLocation]]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        set loads [lmap iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { pin_of $iterm } else continue
        }]
        insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
          -buffer_cell $::clock_leaf_buffer -location $location -buffer_name ${clock}_leaf
        set driver [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
      }
      set stages [expr {max(1, round(($target - $arrival) / $stage_delay))}]
      incr inserted [delay_chain [get_pins [$driver getName]/A] $stages $location]
      lappend delayed [list $name $arrival $stages]
    }
    estimate_parasitics -placement

    # Measure one stage's delay on the leaves just delayed
    set gain 0.0
    foreach entry $delayed {
      lassign $entry name arrival stages
      set gain [expr {$gain + ([mean_arrival [dict get $leaves $name]] - $arrival) / $stages}]
    }
    set stage_delay [expr {max(5.0, $gain / [llength $delayed])}]
  }
  return $inserted
}

# Percentile of a list of numbers
proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Balance rx_fclk's capture flops to its FIFO
# Sign-off's port window counts from the mean arrival over all rx_fclk registers, which the 2,176 FIFO entry flops
# behind 16 clock gates set. The gates move as early in the tree as they can, and the capture flops and other plain
# leaves are then delayed to a lead ahead of the FIFO entries.
set clock rx_fclk
set plain {}
foreach net [tree_nets $clock] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend plain [get_property [pin_of $iterm] arrival_max_rise]
    }
  }
}
set target [percentile $plain $clock_balance_percentile]
lassign [hang_gates $clock $target $clock_balance_tolerance $clock_gate_radius $clock_gate_near] moved padded
set gated [lmap pin [get_pins u_fifo.g_entry*_reg/CLK] {get_property $pin arrival_max_rise}]
set target [expr {max($target, [percentile $gated 0.5] - $rx_capture_lead)}]
set delays [balance_leaves $clock $target $clock_balance_tolerance]
set arrivals [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]
step [format "clock: %s, gates moved in %d groups, %d gate and %d leaf delay buffers, arrival %.1f to %.1f ps" \
  $clock $moved $padded $delays [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Delay ctrl_clk's root to core_clk's mean insertion
# ctrl_clk is phase-aligned to core_clk and its tree is shallower, so a chain of buffers is put ahead of its root.
set balance_tolerance 10
set core_pins [clock_sinks core_clk]
set ctrl_pins [clock_sinks ctrl_clk]
set ctrl_net [[$block findBTerm ctrl_clk] getNet]
set core_mean [mean_arrival $core_pins]
for {set stage 1} {$stage <= 20} {incr stage} {
  if {[mean_arrival $ctrl_pins] > $core_mean - $balance_tolerance} {
    break
  }
  set root_loads [lmap iterm [$ctrl_net getITerms] {
    if {[$iterm isInputSignal]} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else continue
  }]
  set root [[lindex [$ctrl_net getITerms] 0] getInst]
  insert_buffer -net [$ctrl_net getName] -load_pins $root_loads -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [microns {*}[$root getLocation]] -buffer_name ctrl_clk_delay_$stage
  estimate_parasitics -placement
}
step [format "clock: core_clk mean %.1f ps, ctrl_clk mean %.1f ps, capture flops mean %.1f ps" $core_mean \
  [mean_arrival $ctrl_pins] [mean_arrival [get_pins u_capture.capture*/CLK]]]

# Move tree cells that stand in the parity row out of it
# The trees branch at the middle of the die, which is the parity row, so the tree builder leaves some buffers and
# gates on the banks' edges, in their halos and between the pairs, and the legalizer would push them past the row's
# ends, 40 um away. Each goes to the nearest point of a channel or just below or above the row, whichever leaves the
# shortest wires to its driver and its loads. Moved only into the nearest channel, a branch buffer between two banks
# whose leaves lay south of the row was put 20 um west of them.
set channels {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend channels [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { $inst getBBox } else continue
}]
set halo [expr {round($macro_halo * $dbu)}]
set row_left [expr {[tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]] - $halo}]
set row_right [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]] + $halo}]
set row_bottom [[lindex $row_boxes 0] yMin]
set row_top [[lindex $row_boxes 0] yMax]

# Pin of a net's driver and centre of its load pins
# Pins, not cell origins, since an SRAM's clock pin is on its west edge, far from its origin.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wire_ends {inst} {
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend ends [pin_centre $driver]
      }
    } elseif {[$iterm isOutputSignal]} {
      set xs {}
      set ys {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [pin_centre $load] load_x load_y
          lappend xs $load_x
          lappend ys $load_y
        }
      }
      if {[llength $xs] > 0} {
        lappend ends [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
      }
    }
  }
  return $ends
}

set moved 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$x + $width <= $row_left || $x >= $row_right || $y < $row_bottom || $y >= $row_top} {
    continue
  }
  # A cell that already stands inside a channel stays there and joins the channel's fence. Moved by wire cost
  # alone, a leaf among its registers in one channel went to its driver's channel 39 um away (runs/cts-03.rst).
  set inside ""
  foreach channel $channels {
    lassign $channel group left bottom right top
    if {$x >= $left && $x + $width <= $right && $y >= $bottom && $y + $height <= $top} {
      set inside $group
      break
    }
  }
  if {$inside ne ""} {
    if {[$inst getGroup] eq "NULL"} {
      $inside addInst $inst
    }
    continue
  }
  set candidates [list [list "" $x [expr {$row_bottom - $halo - $height}]] [list "" $x [expr {$row_top + $halo}]]]
  foreach channel $channels {
    lassign $channel group left bottom right top
    if {$y >= $bottom && $y < $top} {
      lappend candidates [list $group [expr {min(max($x, $left), $right - $width)}] $y]
    }
  }
  set ends [wire_ends $inst]
  set best ""
  foreach candidate $candidates {
    lassign $candidate group candidate_x candidate_y
    set cost [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {[llength $ends] > 0} {
      set cost 0
      foreach end $ends {
        lassign $end end_x end_y
        set cost [expr {$cost + abs($candidate_x - $end_x) + abs($candidate_y - $end_y)}]
      }
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $group $candidate_x $candidate_y]
    }
  }
  lassign $best cost group new_x new_y
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    if {$group ne ""} {
      $group addInst $inst
    }
    incr moved
  }
}
step "clock: moved $moved tree cells out of the parity row"

# Legalize the trees, then hold their cells in place while repair adds cells around them
join_fences
detailed_placement -max_displacement $place_max_displacement
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[$driver getInst] isBlock] && [[$driver getInst] getPlacementStatus] ne "FIRM"} {
    [$driver getInst] setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# Port budgets follow the built tree, so read the constraints again before repair
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Order the scan chains by clock arrival
# Placement stitched each chain by location alone, so consecutive flops often hang on leaves up to 100 ps apart,
# and hold repair put a buffer in front of most SI pins. Groups of leaves within 10 ps of each other are walked
# by location, so the chain crosses its stripe once per group of leaves.
source $flow_dir/harq_rx/scan_reorder.tcl
set arrival_bin 10
scan_reorder $scan_chains $sync_first $sync_last $arrival_bin

# Buffer each scan_out port
# The reorder hangs each port on its chain's new last flop, whose output may also feed logic, and sign-off asks for
# a buffer at every port that switches (signoff-03 found three scan_out ports without one). Each port gets its own
# buffer beside its pin, driven by the last flop's net.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set buffered 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && $loads == 1} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_buffer_${index}_y"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
step "clock: $buffered scan_out ports given a buffer of their own"

# Read the constraints again, since each scan port takes its clock from the flop at its end of the chain
read_constraints $sdc_func
estimate_parasitics -placement

# Buffer the scan enable
# The functional constraints hold scan_en by case analysis, and repair_design passes over a constant net, so its
# net of about 19,000 pins is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold at both corners, then legalize
step "clock: repairing timing"
set repair_passes 20
repair_timing -setup -repair_tns 0 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement -max_displacement $place_max_displacement
check_placement
global_connect
estimate_parasitics -placement

# Route the trees' trunks with double spacing
# The leaf nets keep the default rule. With the rule on all 1,800 clock nets, the global router gave it up net by
# net to clear its overflow, at about two minutes a net.
create_ndr -name clock_trunk -spacing *2 -width *1
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $rule
    incr trunks
  }
}
step "clock: $trunks trunk nets with double spacing"

write_db $build_dir/4_cts.odb
step "clock: wrote $build_dir/4_cts.odb"

# Worst and total slack of each clock at each corner
proc report_slack_figures {stage} {
  set channel [open $::build_dir/reports/${stage}_slack.txt w]
  puts $channel [format "%-5s %-9s %-6s %9s %11s %8s" corner clock check wns_ps tns_ps failing]
  foreach corner {slow fast} {
    foreach clock {core_clk ctrl_clk rx_fclk} {
      foreach {check delay} {setup max hold min} {
        # Read each figure before the next search, which frees the paths of the last one
        set worst [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -sort_by_slack] 0]
        set worst_slack [get_property $worst slack]
        set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 200000 \
          -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
          set total [expr {$total + [get_property $path slack]}]
        }
        set line [format "%-5s %-9s %-6s %9.1f %11.1f %8d" $corner $clock $check $worst_slack $total \
          [llength $failing]]
        puts $channel $line
        step "$stage: $line"
      }
    }
  }
  close $channel
}

# Wall time and peak memory of the stage
proc report_run {stage} {
  set memory_kb 0
  set channel [open /proc/self/status r]
  foreach line [split [read $channel] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> memory_kb
  }
  close $channel
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  set channel [open $::build_dir/reports/${stage}_run.txt w]
  puts $channel [format "wall_min %.1f\npeak_memory_gb %.1f" $minutes [expr {$memory_kb / 1048576.0}]]
  close $channel
  step [format "$stage: %.1f minutes, %.1f GB peak" $minutes [expr {$memory_kb / 1048576.0}]]
}

report_slack_figures cts

# Figures, paths and pictures of the stage
source $flow_dir/harq_rx/report.tcl
report_stage cts
save_pictures cts
report_run cts
