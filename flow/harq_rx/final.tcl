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

# One view of one corner or mode in a session of its own
# With several corners loaded, a timing model takes the slow clock-to-output at every corner, so each Liberty
# view is written alone. Its constraints are read without their driving cells, which write_timing_model would
# otherwise count into every arc.
if {[info exists ::env(VIEW)]} {
  lassign $::env(VIEW) kind name
  step "views: $kind $name"
  read_db $build_dir/6_final.odb
  set corner [expr {$kind eq "liberty" ? $name : "slow"}]
  foreach lib [concat [kit_liberty $corner $vt_flavors] [macro_liberty]] {
    read_liberty $lib
  }
  read_spef $view_dir/${design_top}_$corner.spef
  set ::clock_tree_built 1
  if {$kind eq "liberty"} {
    rename ::sta::set_driving_cell ::sta::kept_set_driving_cell
    proc ::sta::set_driving_cell {args} {}
    read_constraints $sdc_func
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
    step "views: wrote $view_dir/${design_top}_$corner.lib"
  } else {
    read_constraints [dict get [list func $sdc_func shift $sdc_shift] $name]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 3 $view_dir/${design_top}_$name.sdc
    step "views: wrote $view_dir/${design_top}_$name.sdc"
  }
  exit
}

# Database, both corners and constraints
step "final: reading the routed database"
read_db $build_dir/5_eco.odb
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
file copy -force $build_dir/6_final.v $view_dir/$design_top.v
step "final: wrote $build_dir/6_final.odb"

# Parasitics
# The kit has one set of extraction rules, so both corners' SPEF come from one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $view_dir/${design_top}_$corner.spef
  read_spef -corner $corner $view_dir/${design_top}_$corner.spef
}

# Worst slack of each clock at each corner
set channel [open $build_dir/reports/final_slack.txt w]
foreach corner {slow fast} {
  foreach clock {core_clk ctrl_clk rx_fclk} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner -sort_by_slack] 0]
      set line [format "%-4s %-8s %-5s %8.1f ps" $corner $clock $check [get_property $path slack]]
      puts $channel $line
      step "final: $line"
    }
  }
}
close $channel
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_hold.txt

# Abstract for the level above
write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
step "final: wrote $view_dir/$design_top.lef"

# Picture of the routed layout, without the supply layers
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$options -display_option {Misc/Instances/Names false} $build_dir/${design_top}_final.png
step "final: wrote $build_dir/${design_top}_final.png"
