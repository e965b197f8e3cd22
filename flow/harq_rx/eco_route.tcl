# ECO held route of harq_rx
# Sourced by eco.tcl with ECO_STEP=route when ECO_ROUTE=held. It reads the repaired placement as DEF: 'signoff help
# closing' (section ECOs) reports that the router crashes on nets made special in a database read from the .odb.

foreach lef [kit_lefs] {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set to_route [dict create]
foreach name [read_lines $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: changed net $name is not in the DEF"
  }
  dict set to_route $name $net
}

# A net's wire as shapes {layer x1 y1 x2 y2 via}, vias by their bottom layer and origin
set path_itr [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  odb::dbWirePathItr_begin $::path_itr $wire
  while {[odb::dbWirePathItr_getNextPath $::path_itr $::wire_path]} {
    while {[odb::dbWirePathItr_getNextShape $::path_itr $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $::path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [list $via [$point getX] [$point getY]]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
      }
    }
  }
  return $shapes
}

# Hold a net's wires as special wiring, which the router keeps and routes around
proc hold_shapes {net shapes} {
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 via
    if {$via ne ""} {
      odb::dbSBox_create $swire {*}$via NONE
    } else {
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return [llength $shapes]
}

# Boxes of the cells that the repair added, moved or resized, with a clearance, in buckets of 5 um
# A held wire on the pin layers over such a cell cannot give way to its pins: in a run of eco-02 the
# router's count stayed at 177 after twenty iterations with every unchanged net held. Nets whose wires on M1 to M3
# cross these boxes are routed with the changed nets.
set eco_clearance_um 0.2
set eco_pin_layers {M1 V1 M2 V2 M3}
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($eco_clearance_um * $dbu)}]
set bucket [expr {5 * $dbu}]
set cell_boxes [dict create]
set changed_count 0
foreach name [read_lines $changed_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: changed cell $name is not in the DEF"
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $clearance}]
  set y1 [expr {[$box yMin] - $clearance}]
  set x2 [expr {[$box xMax] + $clearance}]
  set y2 [expr {[$box yMax] + $clearance}]
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      dict lappend cell_boxes "$bx,$by" [list $x1 $y1 $x2 $y2]
    }
  }
  incr changed_count
}
proc over_changed_cell {shapes} {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni $::eco_pin_layers} {
      continue
    }
    for {set bx [expr {$x1 / $::bucket}]} {$bx <= $x2 / $::bucket} {incr bx} {
      for {set by [expr {$y1 / $::bucket}]} {$by <= $y2 / $::bucket} {incr by} {
        if {![dict exists $::cell_boxes "$bx,$by"]} {
          continue
        }
        foreach box [dict get $::cell_boxes "$bx,$by"] {
          lassign $box cx1 cy1 cx2 cy2
          if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}


# Guides for nets whose pins share a gcell
# The incremental global route writes no guide for such a net (a delay buffer of the skew balance right beside the
# one it drives, in run eco-02); the router gets the pins' gcells on the pin layer and the two
# above it, as the global route gives a local net.
proc local_guides {path names} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set channel [open $path a]
  foreach name $names {
    set net [$block findNet $name]
    set x1 Inf
    set y1 Inf
    set x2 -Inf
    set y2 -Inf
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    if {$x1 == Inf} {
      error "eco: net $name has no pins for a guide"
    }
    set gx1 [lindex $xs 0]
    set gy1 [lindex $ys 0]
    set gx2 [lindex $xs end]
    set gy2 [lindex $ys end]
    foreach x $xs {
      if {$x <= $x1} { set gx1 $x }
    }
    foreach x [lreverse $xs] {
      if {$x >= $x2} { set gx2 $x }
    }
    foreach y $ys {
      if {$y <= $y1} { set gy1 $y }
    }
    foreach y [lreverse $ys] {
      if {$y >= $y2} { set gy2 $y }
    }
    puts $channel "$name\n("
    foreach layer {M1 M2 M3} {
      puts $channel "$gx1 $gy1 $gx2 $gy2 $layer"
    }
    puts $channel ")"
  }
  close $channel
}

set held 0
set boxes 0
set crossing 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $to_route [$net getName]]} {
    continue
  }
  set shapes [wire_shapes [$net getWire]]
  if {[over_changed_cell $shapes]} {
    odb::dbWire_destroy [$net getWire]
    dict set to_route [$net getName] $net
    incr crossing
    continue
  }
  incr boxes [hold_shapes $net $shapes]
  incr held
}
step "eco: held $held nets as $boxes special shapes; [dict size $to_route] nets to route, $crossing of them for their wires over $changed_count changed cells"

# Route the changed nets and the nets freed above, once
# A second detailed route in the same session, with held nets named by the first one's violation report freed,
# stopped with DRT-0218 (guide not connected to the design) on those nets in run eco-02, so the
# nets that could need to give way are freed before the one route, and leftover violations stop the stage; in
# run eco-02 that route of 8,002 nets ended with 17 after thirty iterations, and make then routes the whole die.
set eco_route_iterations 30
source $flow_dir/harq_rx/def_wires.tcl
set missing [filter_guides $placed_guides $build_dir/5_eco_route.guide [dict keys $to_route]]
if {[llength $missing] > 0} {
  local_guides $build_dir/5_eco_route.guide $missing
  step "eco: guides of the pins' gcells on M1 to M3 for [llength $missing] nets that the global route left without: [join $missing {, }]"
}
read_guides $build_dir/5_eco_route.guide
step "eco: detailed route of [dict size $to_route] nets"
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
set drc_count [drt::detailed_route_num_drvs]
if {$drc_count != 0} {
  error "eco: the detailed route ended with $drc_count violations (build/harq_rx/reports/eco_drc.rpt)"
}
step "eco: [dict size $to_route] nets routed, 0 violations"

# The routing of every routed net, one line a net
write_def $routed_def
set routes [def_routes $routed_def [dict keys $to_route]]
set channel [open $routed_nets w]
dict for {name net} $to_route {
  if {![dict exists $routes $name] || [dict get $routes $name] eq ""} {
    error "eco: no routing written for net $name"
  }
  puts $channel "$name\t[dict get $routes $name]"
}
close $channel
set channel [open $build_dir/reports/eco_figures.txt a]
puts $channel "held_nets $held\nrouted_nets [dict size $to_route]\nfreed_nets $crossing\nrouting_violations 0"
close $channel
report_session route
