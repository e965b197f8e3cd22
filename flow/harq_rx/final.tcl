# Final database and views of harq_rx

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(BUILD_DIR)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set view_dir $build_dir/views
file mkdir $build_dir/reports $view_dir
suppress_message STA 1212
set stage_start [clock seconds]

# One view in a session of its own
# With several corners loaded, a timing model takes the slow clock-to-output at every corner, so each Liberty
# view is written alone, from a copy of the functional constraints without set_driving_cell, which
# write_timing_model would otherwise count into every arc.
if {[info exists ::env(VIEW)]} {
  lassign $::env(VIEW) kind name
  step "views: $kind $name"
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  switch $kind {
    abstract {
      write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
      step "views: wrote $view_dir/$design_top.lef"
    }
    netlist {
      write_verilog $view_dir/$design_top.v
      step "views: wrote $view_dir/$design_top.v"
    }
    parasitics {
      # Write both corners from one extraction, since the kit has one set of extraction rules
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      foreach corner {slow fast} {
        write_spef $view_dir/${design_top}_$corner.spef
        step "views: wrote $view_dir/${design_top}_$corner.spef"
      }
    }
    liberty {
      foreach lib [concat [kit_liberty $name $vt_flavors] [macro_liberty]] {
        read_liberty $lib
      }
      read_spef $view_dir/${design_top}_$name.spef

      # Copy the functional constraints without their drivers
      set channel [open $sdc_func r]
      set lines [split [read $channel] \n]
      close $channel
      set model_sdc $build_dir/${design_top}_model_$name.sdc
      set channel [open $model_sdc w]
      puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
      close $channel
      read_constraints $model_sdc
      set_propagated_clock [all_clocks]

      write_timing_model -library_name ${design_top}_$name -cell_name $design_top $view_dir/${design_top}_$name.lib
      step "views: wrote $view_dir/${design_top}_$name.lib"
    }
    constraints {
      foreach lib [concat [kit_liberty slow $vt_flavors] [macro_liberty]] {
        read_liberty $lib
      }
      read_spef $view_dir/${design_top}_slow.spef
      read_constraints [dict get [list func $sdc_func shift $sdc_shift] $name]
      set_propagated_clock [all_clocks]
      write_sdc -no_timestamp -digits 3 $view_dir/${design_top}_$name.sdc
      step "views: wrote $view_dir/${design_top}_$name.sdc"
    }
    default {
      error "views: unknown view $kind"
    }
  }
  exit
}

# Database, both corners and constraints
step "final: reading the routed database"
read_db $build_dir/5_swap.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [kit_liberty $corner $vt_flavors] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Connect every supply pin, the fill's too
global_connect
check_placement

# Database, DEF and netlist, written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
step "final: wrote $build_dir/6_final.odb"

# Parasitics for the stage's own reports
# The kit has one set of extraction rules, so one extraction serves both corners. The views are extracted again
# from the final database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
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
report_slack_figures final
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_hold.txt

# Cells and area without fill, and wire length
set dbu [$block getDbUnitsPerMicron]
set cells 0
set fill 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fill
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
utl::teeStringBegin
report_wire_length -summary -detailed_route
set wire_report [utl::teeStringEnd]
set channel [open $build_dir/reports/final_figures.txt w]
puts $channel "cells $cells"
puts $channel "fill_cells $fill"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [string trim $wire_report]
close $channel

# Wall time and peak memory of the stage
set memory_kb 0
set channel [open /proc/self/status r]
foreach line [split [read $channel] \n] {
  regexp {^VmHWM:\s+(\d+)} $line -> memory_kb
}
close $channel
set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
set channel [open $build_dir/reports/final_run.txt w]
puts $channel [format "wall_min %.1f\npeak_memory_gb %.1f" $minutes [expr {$memory_kb / 1048576.0}]]
close $channel
step [format "final: %.1f minutes, %.1f GB peak" $minutes [expr {$memory_kb / 1048576.0}]]
