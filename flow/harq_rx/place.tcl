# Placement of harq_rx

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
source $flow_dir/harq_rx/scan.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads
file mkdir $build_dir/reports

# Database and constraints
step "place: reading the floorplan"
read_db $build_dir/2_floorplan.odb
suppress_message STA 1212
foreach lib [concat [kit_liberty slow $vt_flavors] [macro_liberty]] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Rough placement to order the scan chains
step "place: initial placement"
global_placement -skip_nesterov_place -density $place_density
scan_stitch $scan_chains $scan_balance $scan_groups $sync_first $sync_last
read_flow_constraints $sdc_func

# Global placement
step "place: global placement"
global_placement {*}$place_options -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/3_global.odb

# Buffer ports and long nets, repair setup, then legalize
step "place: repair and legalization"
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 0 -max_passes $place_repair_passes
# The placer leaves some of the parity store's shared logic between the banks, far from a free row
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build_dir/3_place.odb
step "place: wrote $build_dir/3_place.odb"

source $flow_dir/harq_rx/report.tcl
report_stage place
save_pictures place
