# ECO splice session of harq_rx
# Sourced by eco.tcl with ECO_STEP=splice: the nets that the route session routed get the wiring that it wrote, one
# net a line, in the repaired database, which then gets its fill.

source $flow_dir/harq_rx/def_wires.tcl
read_db $placed_db
set block [ord::get_db_block]
set spliced 0
foreach line [read_lines $routed_nets] {
  set cut [string first \t $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set text [string range $line [expr {$cut + 1}] end]
  set net [$block findNet $name]
  if {$cut < 1 || $net eq "NULL"} {
    error "eco: routed net '$name' is not in the repaired database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  encode_route $net $text
  incr spliced
}
step "eco: spliced the wiring of $spliced nets"

# Fill again without decap cells, whose metal would stand beside routed wires, in every flavor's implant
filler_placement $flavor_fill
global_connect
check_placement
write_db $build_dir/5_eco.odb
file delete $placed_db $placed_def $placed_guides $changed_nets $changed_cells $routed_def $routed_nets $build_dir/5_eco_route.guide
step "eco: wrote $build_dir/5_eco.odb"
report_session splice
