# ECO route of the whole die
# Sourced by eco.tcl with ECO_STEP=route_all: the stage's route by default (ECO_ROUTE=whole), and where the held route
# of the changed nets ends with violations. It routes the repaired placement as the route stage does, a global route
# of the whole die at the stage's reserve and a detailed route from its guides with no wire kept, and any overflow or
# violation left stops the stage. (Run eco-01 kept the unchanged nets' wires and routed from the repair session's
# guides: 0 violations after nine iterations, 142.5 minutes at fourteen threads.)

read_db $placed_db
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Every signal net is routed afresh, as in the route stage, so no wire of the routed database is kept: with the
# unchanged nets' wires kept, the route of eco-02's repair stopped in its third iteration with DRT-1231 on
# u_egress.g_skid[5].entry[38]_reg/D, at the same pin as eco-01's first route session, which the second passed once
# that pin's net had lost its wire (run eco-03)
set removed_wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
step "eco: removed the wires of $removed_wires signal nets"

# Global route of the whole die at the route stage's reserve, so that every net has a guide of this placement
# The repair session's incremental global route, over a die whose every net kept its routed wire, gave the nets that
# it changed guides far beyond their pins (net10772's two pins 81 um apart in y got 200 guides over 149 um in y and
# 48 um in x): with every net routed from the database's guides, eco-03's route followed them and setup fell from
# -40.7 to -386.3 ps at SS in the final stage.
dict for {layer adjustment} $global_route_adjustments {
  if {$adjustment < 0.25} {
    error "eco: $layer keeps [expr {round($adjustment * 100)}]% of its tracks back, less than the platform's 25%"
  }
  set_global_routing_layer_adjustment $layer $adjustment
}
step "eco: pin access and global route of the whole die"
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build_dir/reports/congestion_eco.rpt -congestion_iterations 50 -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
  error "eco: no overflow figure in the global router's report"
}
step "eco: global route overflow $overflow"
set channel [open $build_dir/reports/eco_figures.txt a]
puts $channel "eco_global_route_overflow $overflow"
close $channel
if {$overflow > 0} {
  error "eco: global route left $overflow overflow, so detailed routing does not start"
}

step "eco: detailed route of the whole die at $threads threads"
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -no_pin_access -verbose 1
set drc_count [drt::detailed_route_num_drvs]
if {$drc_count != 0} {
  error "eco: the detailed route of the whole die ended with $drc_count violations"
}
step "eco: 0 routing violations"

# Fill again without decap cells, whose metal would stand beside routed wires, in every flavor's implant
filler_placement $flavor_fill
global_connect
check_placement
write_db $build_dir/5_eco.odb
file delete $placed_db $placed_def $placed_guides $changed_nets $changed_cells $routed_def $routed_nets \
  $build_dir/5_eco_route.guide
set channel [open $build_dir/reports/eco_figures.txt a]
puts $channel "whole_die_route 1\nrouting_violations 0"
close $channel
step "eco: wrote $build_dir/5_eco.odb"
report_session route_all
