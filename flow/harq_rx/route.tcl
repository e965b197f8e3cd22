# Routing of harq_rx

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
step "route: reading the clock trees"
read_db $build_dir/4_cts.odb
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
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Signals up to M7, clocks on M4 and above, nothing on the supply layers
set clock_bottom_layer M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Report the worst slack of each clock at each corner
proc report_corner_slack {stage} {
  set channel [open $::build_dir/reports/${stage}_slack.txt w]
  foreach corner {slow fast} {
    foreach clock {core_clk ctrl_clk rx_fclk} {
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -sort_by_slack] 0]
        set line [format "%-4s %-8s %-5s %8.1f ps" $corner $clock $check [get_property $path slack]]
        puts $channel $line
        step "$stage: $line"
      }
    }
  }
  close $channel
}

# Global route, and stop on any overflow
# The router prints its overflow table only to the log, so the log is captured and read.
step "route: global route"
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 50 -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
  error "route: no overflow figure in the global router's report"
}
step "route: global route overflow $overflow"
if {$overflow > 0} {
  error "route: global route left $overflow overflow, so detailed routing does not start"
}

# Repair with the global route's parasitics, then route the changed nets again
step "route: repairing timing"
estimate_parasitics -global_routing
report_corner_slack global_route
repair_design
set repair_passes 10
repair_timing -setup -repair_tns 0 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement -max_displacement $place_max_displacement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack global_route_repaired

# Antennas, by the technology's rules
# The kit states no antenna rules and has no diode cell, so any violation stops the flow instead of a repair.
set antenna_violations [check_antennas -report_file $build_dir/reports/antennas_global.txt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations and no diode cell to repair them"
}

# Fill every row before detailed routing, which then sees the fill's pins and keeps clear of them
filler_placement $fill_cells
check_placement

# Detailed route
step "route: detailed route"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1
set drc_count [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build_dir/reports/antennas.txt]
step "route: $drc_count routing violations, $antenna_violations antenna violations"

write_db $build_dir/5_route.odb
step "route: wrote $build_dir/5_route.odb"

# Wire length per layer and the stage's figures
set channel [open $build_dir/reports/route_figures.txt w]
puts $channel "global_route_overflow $overflow"
puts $channel "routing_violations $drc_count"
puts $channel "antenna_violations $antenna_violations"
close $channel
utl::teeStringBegin
report_wire_length -summary -detailed_route
set channel [open $build_dir/reports/route_wire_length.txt w]
puts $channel [utl::teeStringEnd]
close $channel
