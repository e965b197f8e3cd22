# Stage reports of harq_rx

# Cells, area and flavors of the placed design
proc report_cells {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set figures [dict create \
    cells $cells flops $flops taps $taps \
    cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    core_width_um [format %.3f [expr {double([$core dx]) / $dbu}]] \
    core_height_um [format %.3f [expr {double([$core dy]) / $dbu}]] \
    die_width_um [format %.3f [expr {double([[$block getDieArea] dx]) / $dbu}]] \
    die_height_um [format %.3f [expr {double([[$block getDieArea] dy]) / $dbu}]] \
    utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]]]
  return $figures
}

# Worst setup slack of each clock
proc report_clock_slack {} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    dict set figures setup_slack_${name}_ps [format %.1f [get_property [lindex $paths 0] slack]]
  }
  return $figures
}

# Gates of the flow: endpoints, macros and supplies
proc check_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set failures {}

  # Constrain every endpoint
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $::build_dir/reports/check_setup.txt
  set channel [open $::build_dir/reports/check_setup.txt r]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    lappend failures "check_setup reports: [lindex [split $text \n] 0] (see reports/check_setup.txt)"
  }

  # Keep macros legal
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
  }]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    set site [expr {round($::macro_grid_x * $dbu)}]
    set row [expr {round($::macro_grid_y * $dbu)}]
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
      lappend failures "macro $name is off the placement grid at ([$box xMin] [$box yMin])"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
  }

  # Keep SLVT to its share of the cells
  set figures [report_cells gates]
  if {[dict get $figures slvt_share_pct] > 100 * $::slvt_share_max} {
    lappend failures "SLVT is [dict get $figures slvt_share_pct]% of the cells"
  }

  # Connect every supply pin
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        break
      }
    }
  }
  return $failures
}

# Write the stage's figures and paths, and stop on a failed gate
proc report_stage {stage} {
  set reports $::build_dir/reports
  set figures [dict merge [report_cells $stage] [report_clock_slack]]
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${stage}_setup_ends.txt
  report_tns -digits 1 > $reports/${stage}_tns.txt
  set channel [open $reports/${stage}_figures.json w]
  puts $channel "\{"
  set lines {}
  dict for {key value} $figures {
    lappend lines "  \"$key\": $value"
  }
  puts $channel [join $lines ",\n"]
  puts $channel "\}"
  close $channel
  dict for {key value} $figures {
    step "$stage: $key $value"
  }
  set failures [check_gates]
  foreach failure $failures {
    puts "GATE FAIL: $failure"
  }
  if {[llength $failures] > 0} {
    error "$stage: [llength $failures] gate failures"
  }
  step "$stage: gates passed"
}

# Pictures of the layout and of the estimated congestion, without rails and straps
proc save_pictures {stage} {
  set options {}
  foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Misc/Instances/Names false}
  save_image -width 2400 {*}$options $::build_dir/harq_rx_$stage.png
  save_image -width 1600 {*}$options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::build_dir/harq_rx_${stage}_congestion.png
}
