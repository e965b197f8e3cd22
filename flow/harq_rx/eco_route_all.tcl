# ECO route of the whole die
# Sourced by eco.tcl with ECO_STEP=route_all: the stage's route by default (ECO_ROUTE=whole), and where the held route
# of the changed nets ends with violations. The router routes every net again from the repaired database's guides,
# as in run eco-01 (0 violations after nine iterations, 142.5 minutes at fourteen threads), and any violation left
# stops the stage.

read_db $placed_db
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Every signal net is routed afresh from its guide, as in the route stage, so no wire of the routed database is kept:
# with the unchanged nets' wires kept, the route of eco-02's repair stopped in its third iteration with DRT-1231 on
# u_egress.g_skid[5].entry[38]_reg/D, at the same pin as eco-01's first route session, which the second passed
# once that pin's net had lost its wire (run eco-01)
set removed_wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
step "eco: removed the wires of $removed_wires signal nets; each is routed from its guide"
step "eco: detailed route of the whole die at $threads threads"
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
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
