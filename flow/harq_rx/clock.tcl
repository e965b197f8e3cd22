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
# SRAM clock pins and clock gates are sinks of the tree with their real load. The kit has no layout for the
# tree builder's dummy load (CTS-0118), so dummy loads are off.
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

# Legalize the trees, then hold their cells in place while repair adds cells around them
# Left free, the legalizer moved tree buffers by tens of microns to make room for hold buffers, and the SRAMs' clock
# at the fast corner came 110 ps after their data's.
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
detailed_placement -max_displacement $place_max_displacement
check_placement
global_connect
estimate_parasitics -placement

# Route every clock net with double spacing
create_ndr -name clock_spacing -spacing *2 -width *1
assign_ndr -ndr clock_spacing -all_clocks

write_db $build_dir/4_cts.odb
step "clock: wrote $build_dir/4_cts.odb"

# Worst slack of each clock at each corner
set channel [open $build_dir/reports/cts_slack.txt w]
foreach corner {slow fast} {
  foreach clock {core_clk ctrl_clk rx_fclk} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -sort_by_slack] 0]
      set line [format "%-4s %-8s %-5s %8.1f ps" $corner $clock $check [get_property $path slack]]
      puts $channel $line
      step "clock: $line"
    }
  }
}
close $channel

# Figures, paths and pictures of the stage
source $flow_dir/harq_rx/report.tcl
report_stage cts
save_pictures cts
