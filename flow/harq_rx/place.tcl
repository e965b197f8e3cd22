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

# Feedthrough stages beside their own pins
# Left to the placer, the second stage stands in the south band (median y 31.6 um, runs eco-05 and signoff-09), so
# the last wire to ft_out crosses the die inside the output budget (output setup -20.06 ps, run signoff-09), where the
# plan puts the stage beside ft_out. After global placement each stage is set in a block of rows at its pin edge, one
# column of flops under each group of pins, with the inverter or buffer between a flop and its pin beside it; the
# repair then buffers the crossing between the stages, which has a whole cycle, and legalization fixes the rows.
proc place_feedthrough_stage {stage ports edge} {
  global block
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $ports $name] && [regexp {\[([0-9]+)\]} $name -> bit]} {
      set box [$bterm getBBox]
      lappend pins [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set pins [lsort -integer -index 1 $pins]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set by_bit {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_feedthrough\\.${stage}\\\[(\[0-9\]+)\\\]" [plain_name $inst] -> bit]} {
      dict set by_bit $bit $inst
    }
  }
  set flops {}
  foreach pin $pins {
    set bit [lindex $pin 0]
    if {![dict exists $by_bit $bit]} {
      error "place: no flop for ${stage} bit $bit"
    }
    set inst [dict get $by_bit $bit]
    set width [[$inst getMaster] getWidth]
    lappend flops $inst
  }
  # as many rows as keep each column of flops within the pins above or below it
  set pitch 0
  foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
    set gap [expr {[lindex $right 1] - [lindex $left 1]}]
    if {$gap > 0 && ($pitch == 0 || $gap < $pitch)} {
      set pitch $gap
    }
  }
  if {$pitch == 0} {
    error "place: the $ports pins share one x"
  }
  set rows [expr {int(ceil($width / double($pitch)))}]
  set index 0
  foreach inst $flops pin $pins {
    set level [expr {$index % $rows}]
    set x [expr {[lindex $pins [expr {$index - $level}] 1] - $width / 2}]
    if {$edge eq "north"} {
      set y [expr {[$core yMax] - ($level + 2) * $row_height}]
    } else {
      set y [expr {[$core yMin] + ($level + 1) * $row_height}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    # the single-input cells between the flop and its pin go with it
    set follower $inst
    for {set step 0} {$step < 4} {incr step} {
      set next "NULL"
      foreach iterm [$follower getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
          foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && $cell ne $follower &&
                [llength [lsearch -all -inline [lmap i [$cell getITerms] {$i isInputSignal}] 1]] == 1} {
              set next $cell
            }
          }
        }
      }
      if {$next eq "NULL"} {
        break
      }
      $next setLocation [expr {int($x)}] [expr {int($y)}]
      set follower $next
    }
    incr index
  }
  step [format "place: %s set in %d rows along the %s edge" $stage $rows $edge]
}
place_feedthrough_stage ft_stage1 ft_in* south
place_feedthrough_stage ft_stage2 ft_out* north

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
