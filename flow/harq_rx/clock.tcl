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
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable \
  -sink_clustering_size 50 -sink_clustering_max_diameter 80 -dont_use_dummy_load -repair_clock_nets -apply_ndr none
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
estimate_parasitics -placement

# Mean late arrival at a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Remove the delay buffers of rx_fclk's tree
# The tree builder holds the whole register tree back to the FIFO's gated branches, which puts the capture flops
# near 210 ps. Without its delay buffers they sit near 145 ps, and the FIFO words arrive about 60 ps after the
# words that feed them, which hold repair covers.
set rx_padding [get_cells -quiet delaybuf_*_rx_fclk]
if {[llength $rx_padding] > 0} {
  remove_buffers {*}$rx_padding
}
estimate_parasitics -placement

# Delay ctrl_clk's root to core_clk's mean insertion
# ctrl_clk is phase-aligned to core_clk and its tree is shallower, so a chain of buffers is put ahead of its root.
set balance_tolerance 10
set core_pins [get_pins -of_objects [all_registers -clock [get_clocks core_clk] -edge_triggered] -filter "is_clock"]
set ctrl_pins [get_pins -of_objects [all_registers -clock [get_clocks ctrl_clk] -edge_triggered] -filter "is_clock"]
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
  lassign [$root getLocation] x y
  insert_buffer -net [$ctrl_net getName] -load_pins $root_loads -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ctrl_clk_delay_$stage
  estimate_parasitics -placement
}
step [format "clock: core_clk mean %.1f ps, ctrl_clk mean %.1f ps, capture flops mean %.1f ps" $core_mean \
  [mean_arrival $ctrl_pins] [mean_arrival [get_pins u_capture.capture*/CLK]]]

# Move tree cells that stand in the parity row into the nearest channel
# The trees branch at the middle of the die, which is the parity row, so the tree builder leaves some buffers and
# gates on the banks' edges, in their halos and between the pairs, and the legalizer would push them past the row's
# ends, 40 um away. The nearest channel is at most 17 um away and has free rows.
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
set moved 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x + $width <= $row_left || $x >= $row_right || $y < $row_bottom || $y >= $row_top} {
    continue
  }
  set best ""
  foreach channel $channels {
    lassign $channel group left bottom right top
    set distance [expr {$x < $left ? $left - $x : ($x + $width > $right ? $x + $width - $right : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $group [expr {min(max($x, $left), $right - $width)}]]
    }
  }
  lassign $best distance group channel_x
  if {$distance > 0} {
    $inst setLocation $channel_x $y
    $group addInst $inst
    incr moved
  }
}
step "clock: moved $moved tree cells from the parity row into its channels"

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
