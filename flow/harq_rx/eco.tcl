# Timing ECO of harq_rx

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(BUILD_DIR)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
file mkdir $build_dir/reports

# Extract a layout in a session of its own
# Extraction drops the router's patches from the database in memory, so it never runs in the session that writes
# the database.
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  exit
}

# Parasitics of a written layout at both corners
# The kit has one set of extraction rules, so both corners read the same extraction.
set eco_script [file normalize [info script]]
proc read_extraction {database spef} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -threads $::threads -exit $::eco_script >@ stdout 2>@ stderr
  unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Database, both corners and constraints
step "eco: reading the routed database"
read_db $build_dir/5_route.odb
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
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
read_extraction $build_dir/5_route.odb $build_dir/5_route.spef

# Worst setup and hold slack over both corners, in ps
proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}
lassign [worst_slacks] setup_before hold_before
step [format "eco: worst setup %.1f ps, worst hold %.1f ps before" $setup_before $hold_before]

# Patch only a layout whose misses are small, since each round reroutes the changed nets
# A larger miss is a matter for the RTL or the placement, and the routed layout passes on unchanged.
set eco_setup_floor -60
set patched 0
if {($setup_before < 0 && $setup_before > $eco_setup_floor) || $hold_before < 0} {
  step "eco: repairing"
  remove_fillers
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -repair_tns 0 -max_passes 10
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement -max_displacement $place_max_displacement
  check_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
  write_db $build_dir/5_eco.odb
  set patched 1
} else {
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
}
step "eco: wrote $build_dir/5_eco.odb"

# Figures after the patch
if {$patched} {
  read_extraction $build_dir/5_eco.odb $build_dir/5_eco.spef
  lassign [worst_slacks] setup_after hold_after
  set drc_count [drt::detailed_route_num_drvs]
} else {
  lassign [list $setup_before $hold_before] setup_after hold_after
  set drc_count "unchanged"
}
set channel [open $build_dir/reports/eco_figures.txt w]
puts $channel [format "setup_before_ps %.1f\nhold_before_ps %.1f\nsetup_after_ps %.1f\nhold_after_ps %.1f" \
  $setup_before $hold_before $setup_after $hold_after]
puts $channel "patched $patched"
puts $channel "routing_violations $drc_count"
close $channel
step [format "eco: worst setup %.1f ps, worst hold %.1f ps after" $setup_after $hold_after]
