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

# Target density from the free area outside macros, halos, taps and fences, with each cell padded
# The global placer inflates cells further by their pin density. The legalizer is not given the padding, since its
# padding check crashed on this database (signal 11 in dpl::PlacementDRC::checkPadding).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set width [$master getWidth]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set free_area [expr {$free_area - double($width) * [$master getHeight]}]
    continue
  }
  set cell_area [expr {$cell_area + double($width + 2 * $place_padding * $site_width) * [$master getHeight]}]
}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
  }
}
set free_utilization [expr {$cell_area / $free_area}]
set place_density [expr {ceil(100 * $free_utilization * (1 + $place_growth)) / 100}]
step [format "place: cells %.1f of %.1f um2 free (%.1f%%), density %.2f" [expr {$cell_area / $dbu / $dbu}] \
  [expr {$free_area / $dbu / $dbu}] [expr {100 * $free_utilization}] $place_density]

# Rough placement to order the scan chains
step "place: initial placement"
global_placement -skip_nesterov_place -density $place_density
scan_stitch $scan_chains $scan_balance $scan_groups $sync_first $sync_last
read_flow_constraints $sdc_func

# Global placement, driven by congestion at the global router's reserve
step "place: global placement"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set place_start [clock seconds]
global_placement {*}$place_options -density $place_density -pad_left $place_padding -pad_right $place_padding
step [format "place: global placement took %.1f minutes" [expr {([clock seconds] - $place_start) / 60.0}]]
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
