# Routing of harq_rx

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
source $flow_dir/harq_rx/route_layers.tcl
set build_dir $::env(BUILD_DIR)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
file mkdir $build_dir/reports
set stage_start [clock seconds]

# Global and detailed routing run in sessions of their own
# The detailed router holds every worker of a batch, a quarter of the die, until the batch ends, and peaks
# in each iteration (about 41 GB on the frozen RTL). Its session loads no timing views, which take another 2 to 4 GB.
set route_step $::env(ROUTE_STEP)
if {$route_step ni {global detailed}} {
  error "route: ROUTE_STEP is '$route_step', not global or detailed"
}

# Signals up to M7, clocks on M4 and above, nothing on the supply layers
proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
}

# Worst and total slack of each clock at each corner
proc report_slack_figures {stage} {
  set channel [open $::build_dir/reports/${stage}_slack.txt w]
  puts $channel [format "%-5s %-9s %-6s %9s %11s %8s" corner clock check wns_ps tns_ps failing]
  foreach corner {slow fast} {
    foreach clock {core_clk ctrl_clk rx_fclk} {
      foreach {check delay} {setup max hold min} {
        # Read each figure before the next search, which frees the paths of the last one
        set worst [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -sort_by_slack] 0]
        set worst_slack [get_property $worst slack]
        set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -group_path_count 200000 \
          -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
          set total [expr {$total + [get_property $path slack]}]
        }
        set line [format "%-5s %-9s %-6s %9.1f %11.1f %8d" $corner $clock $check $worst_slack $total \
          [llength $failing]]
        puts $channel $line
        step "$stage: $line"
      }
    }
  }
  close $channel
}

# Wall time and peak memory of the step
proc report_run {stage} {
  set memory_kb 0
  set channel [open /proc/self/status r]
  foreach line [split [read $channel] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> memory_kb
  }
  close $channel
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  set channel [open $::build_dir/reports/${stage}_run.txt w]
  puts $channel [format "wall_min %.1f\npeak_memory_gb %.1f" $minutes [expr {$memory_kb / 1048576.0}]]
  close $channel
  step [format "$stage: %.1f minutes, %.1f GB peak" $minutes [expr {$memory_kb / 1048576.0}]]
}

# Put cells that stand inside a fence into its group, so that legalization keeps them there
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        break
      }
    }
  }
}

if {$route_step eq "global"} {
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
  set_layers

  # Balance core_clk's branches on the placement's wire estimate, and legalize the delay buffers
  # The tree's east half branches inside a parity channel, and the second round's routed layout read 132.0 ps of
  # core_clk skew at SS against the clock report's 80 ps (signoff-11). The ECO stage balances the routed tree, but its
  # second route of the whole die takes about seven hours on this machine (backend-09), so the balance runs here.
  # insert_buffer stopped the session with a floating-point exception under the repair's incremental global route
  # (backend-09), so the balance comes before the global route.
  estimate_parasitics -placement
  source $flow_dir/harq_rx/eco_skew.tcl
  set clock_skew_window_ps 64
  lassign [balance_clock_skew core_clk $clock_skew_window_ps 15 6] skew_before skew_after skew_buffers
  step "route: core_clk sinks $skew_before ps before the balance, $skew_after ps after, [llength $skew_buffers] delay buffers"
  join_fences
  detailed_placement -max_displacement $place_max_displacement
  check_placement

  # Hold back part of each layer for the detailed router
  # With no reserve the global route came out clean while the detailed router left 49,007 violations along the parity
  # row's edges, so a clean global route counts only at the platform's reserve or above.
  dict for {layer adjustment} $global_route_adjustments {
    if {$adjustment < 0.25} {
      error "route: $layer keeps [expr {round($adjustment * 100)}]% of its tracks back, less than the platform's 25%"
    }
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Find pin access once, and keep it in the database for the detailed router
  step "route: global route"
  pin_access

  # Global route, and stop on any overflow
  # The router prints its overflow table only to the log, so the log is captured and read.
  utl::teeStringBegin
  global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 50 -verbose
  set route_log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "route: no overflow figure in the global router's report"
  }
  step "route: global route overflow $overflow"
  set channel [open $build_dir/reports/global_route_figures.txt w]
  puts $channel "global_route_overflow $overflow"
  close $channel
  if {$overflow > 0} {
    error "route: global route left $overflow overflow, so detailed routing does not start"
  }

  # Repair setup and hold with the global route's parasitics, and route the changed nets again
  # The first global route at the platform's reserve read -90.7 ps of setup at SS and -44.7 ps of hold at FF, more
  # than the ECO stage should patch on a routed layout.
  estimate_parasitics -global_routing
  report_slack_figures global_route_unrepaired
  step "route: repairing timing"
  global_route -start_incremental

  # Repair design rules with the scan enable's case analysis lifted, since repair_design passes over a constant net
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 0 -max_passes $place_repair_passes
  repair_timing -hold -hold_margin $hold_margin
  join_fences
  detailed_placement -max_displacement $place_max_displacement
  check_placement
  global_route -end_incremental

  # Route every net again, since only a whole global route reports its overflow
  utl::teeStringBegin
  global_route -congestion_report_file $build_dir/reports/congestion_repair.rpt -congestion_iterations 50 -verbose
  set route_log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "route: no overflow figure in the global router's report after the repair"
  }
  step "route: global route overflow $overflow after the repair"
  if {$overflow > 0} {
    error "route: global route left $overflow overflow after the repair, so detailed routing does not start"
  }

  # Find pin access again for the cells that the repair added or moved
  pin_access

  # Timing with the global route's parasitics
  estimate_parasitics -global_routing
  report_slack_figures global_route
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/global_route_setup.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/global_route_hold.txt

  write_db $build_dir/5_global.odb
  step "route: wrote $build_dir/5_global.odb"
  report_run global_route
  exit
}

# Detailed route from the saved global route and pin access
step "route: reading the global route"
read_db $build_dir/5_global.odb
set block [ord::get_db_block]
set_layers
# A first pass may stop the router early and carry its violations on
# The router runs iterations 0 to ROUTE_END_ITERATION, so 1 stops it after its second iteration.
set end_iteration 64
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set end_iteration $::env(ROUTE_END_ITERATION)
}
step "route: detailed route, at most $end_iteration iterations"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $end_iteration -no_pin_access -verbose 1
set drc_count [drt::detailed_route_num_drvs]
step "route: $drc_count routing violations"
# Keep the router's result before the later steps, so that a fault in them does not cost the route
write_db $build_dir/5_detailed.odb

# Antennas, by the technology's rules
# The kit has no diode cell to repair a violation, so a violation is counted and reported, and sign-off's antenna
# check judges the routed database.
set antenna_violations [check_antennas -report_file $build_dir/reports/antennas.txt]
if {$antenna_violations > 0} {
  step "route: $antenna_violations antenna violations, left for sign-off's antenna check"
}

# Cells and area before fill
source $flow_dir/harq_rx/report.tcl
set figures [report_cells route]

# Fill every row with plain fill of each flavor
# The filler takes each gap's cells from its neighbours' implant, so every flavor in use needs its own fill. Fill goes
# in after routing, and without decap cells, whose metal could stand beside routed wires.
set flavor_fill {}
foreach flavor $vt_flavors {
  foreach master [lsearch -all -inline $fill_cells FILLER*] {
    lappend flavor_fill [regsub {_R$} $master _$flavor]
  }
}
filler_placement $flavor_fill
global_connect
check_placement

write_db $build_dir/5_route.odb
step "route: wrote $build_dir/5_route.odb"

# Wire length per layer and the stage's figures
utl::teeStringBegin
report_wire_length -summary -detailed_route
set wire_report [utl::teeStringEnd]
set channel [open $build_dir/reports/route_wire_length.txt w]
puts $channel $wire_report
close $channel
set channel [open $build_dir/reports/route_figures.txt w]
puts $channel "routing_violations $drc_count"
puts $channel "antenna_violations $antenna_violations"
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

# Small picture of the routed layout, without the supply layers
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$options -display_option {Misc/Instances/Names false} $build_dir/${design_top}_route.png
step "route: wrote $build_dir/${design_top}_route.png"
report_run route
