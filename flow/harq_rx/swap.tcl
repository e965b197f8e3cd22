# Threshold-voltage ECO of harq_rx on the routed database
#
# The last repair of the layout changes only cell flavors. The kit's L, R and SL flavors of a cell share its outline
# and pins, so a swap keeps every cell's place and every routed wire, and the extraction of the routed database stays
# exact: no route follows, and no path moves by a route. The ECO stage's margins were lost on its route of the whole
# die (-81.8 ps setup and -25.8 ps hold against its estimate, run backend-05); a swap here is judged on the wires that
# sign-off extracts.
#
# Steps, each on the extraction of the stage's input with the flavors as they stand:
#   slew    each driver of a pin over its slew limit goes to SL where hold allows and no pin goes over its limit
#   setup   each endpoint under the setup margin at any corner: the cells of its worst path, slowest stage first,
#           go to SL until it meets the margin; a swap that takes any pin of the cell under the hold margin, or a
#           hold slack that was under it lower, is taken back
#   hold    each endpoint under the hold margin: the cells of its worst path go one flavor slower (SL to L to R), the
#           largest stage first; a swap that takes a pin of the cell under the setup margin, that does not raise the
#           hold slack through the cell, lowers the endpoint's or takes a pin over its slew limit, is taken back
#   leaves  each endpoint still under the hold margin: its launching register's clock leaf buffer one flavor slower,
#           where the whole design's figures and the clock's latest sink allow (below)
# The figures before and after each step go to reports/swap_figures.txt, and every swap to reports/swap_cells.txt.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(BUILD_DIR)
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
file mkdir $build_dir/reports
set stage_start [clock seconds]
set swap_input $build_dir/5_eco.odb
if {[info exists ::env(SWAP_INPUT)]} {
  set swap_input $::env(SWAP_INPUT)
}
set swap_output $build_dir/5_swap.odb
if {[info exists ::env(SWAP_OUTPUT)]} {
  set swap_output $::env(SWAP_OUTPUT)
}

# Extraction in a session of its own, since extraction drops the router's patches from the database in memory
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  exit
}

# Margins, in ps, against sign-off's figures. This session's timing of the release database, on the final stage's
# extraction, gave sign-off's worst setup at SS (-69.28 ps), hold at TT (-5.13 ps) and at FF (-17.81 ps) to the
# hundredth (run swap-01), so the margins only cover the pin capacitance of a new flavor and rounding. Output ports
# keep a margin of their own, from the runs in which their budgets were read before the extraction (below).
set swap_setup_margin 3.0
set swap_output_margin 15.0
set swap_hold_margin 2.0
set corners {slow typical fast}

# A trial outside the flow may name an extraction of the same database (SWAP_SPEF)
if {[info exists ::env(SWAP_SPEF)]} {
  set spef $::env(SWAP_SPEF)
} else {
  step "swap: extraction of $swap_input"
  set spef $build_dir/5_swap_input.spef
  set ::env(EXTRACT_DB) $swap_input
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -threads $threads -exit [file normalize [info script]] >@ stdout 2>@ stderr
  unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
}

step "swap: reading $swap_input at [join $corners {, }]"
read_db $swap_input
suppress_message STA 1212
suppress_message STA 1010
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [kit_liberty $corner $vt_flavors] [macro_liberty]] {
    read_liberty -corner $corner $lib
  }
}
# The extraction comes before the constraints: their port budgets are set from the clock arrivals at the port
# registers when they are read (at_mean_arrival of the sign-off's SDC helper), so read before the extraction they
# count clock wires of no length. Read that way, this session gave -8.68 ps at ft_out[131] where sign-off read
# -20.06 ps (run swap-01), and missed hold at ten input ports that sign-off found (run signoff-10).
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Flavor of a master name, and the name of its twin in another flavor
proc flavor_of {name} {
  if {[regexp {_(SL|L|R)$} $name -> flavor]} {
    return $flavor
  }
  return ""
}
proc with_flavor {name flavor} {
  return [regsub {_(SL|L|R)$} $name _$flavor]
}
set slower {SL L L R R R}
set faster {R L L SL SL SL}

# The database's instance of a cell named as timing names it: the database keeps the netlist's escapes before
# brackets, so a name with brackets is not found by the database's own lookup
proc db_inst {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {$cell eq ""} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cell]
}

# Cells that the stage may swap: logic and flops of the kit, never the clock network, taps, fill or macros
proc swappable {inst_name} {
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [flavor_of [$master getName]] eq ""} {
    return 0
  }
  if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  return 1
}

# Worst setup and hold slack over the pins of one cell, in ps
proc cell_slacks {inst_name} {
  set setup Inf
  set hold Inf
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max ne "INF" && $max < $setup} {
      set setup $max
    }
    if {$min ne "" && $min ne "INF" && $min < $hold} {
      set hold $min
    }
  }
  return [list $setup $hold]
}

proc endpoint_slack {endpoint delay} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    return Inf
  }
  return [get_property $path slack]
}

proc endpoint_margin {endpoint} {
  if {[get_ports -quiet $endpoint] ne ""} {
    return $::swap_output_margin
  }
  return $::swap_setup_margin
}

# The cells of a path's data part with each one's stage delay, largest first. A path's points begin at the launching
# register's output, whose clock-to-output delay the path does not show; that register comes first, since its delay
# is the largest of a path's stages as a rule.
proc path_cells {path} {
  set cells {}
  set last_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {$last_arrival eq ""} {
        lappend cells [list $inst 1e9]
      } else {
        lappend cells [list $inst [expr {$arrival - $last_arrival}]]
      }
    }
    set last_arrival $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

set swaps {}
proc swap_cell {inst_name flavor reason} {
  set inst [db_inst $inst_name]
  set from [[$inst getMaster] getName]
  set to [with_flavor $from $flavor]
  if {$to eq $from || [get_lib_cells -quiet */$to] eq ""} {
    return ""
  }
  replace_cell [get_cells $inst_name] $to
  return $from
}
proc undo_swap {inst_name from} {
  replace_cell [get_cells $inst_name] $from
}
proc record_swap {inst_name from reason} {
  set to [[[db_inst $inst_name] getMaster] getName]
  lappend ::swaps [list $inst_name $from $to $reason]
}

proc failing_endpoints {delay margin} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

proc report_figures {tag} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  set setup_failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set line [format "%s setup_ps %.2f setup_failing %d hold_ps %.2f hold_failing %d slew_pins %d capacitance_pins %d" \
    $tag $setup $setup_failing $hold $hold_failing $slew $capacitance]
  set channel [open $::build_dir/reports/swap_figures.txt a]
  puts $channel $line
  close $channel
  step "swap: $line"
}

file delete $build_dir/reports/swap_figures.txt
report_figures before

# Slew: drivers of the pins over their limit, to SL where hold allows
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set drivers [dict create]
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "swap: no pin or port $pin_name, read from the slew report"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set slew_swaps 0
foreach inst_name [dict keys $drivers] {
  if {![swappable $inst_name]} {
    continue
  }
  lassign [cell_slacks $inst_name] setup_before hold_before
  set count_before [sta::max_slew_violation_count]
  set from [swap_cell $inst_name SL slew]
  if {$from eq ""} {
    continue
  }
  lassign [cell_slacks $inst_name] setup_after hold_after
  if {($hold_after < $::swap_hold_margin && $hold_after < $hold_before)
      || [sta::max_slew_violation_count] > $count_before} {
    undo_swap $inst_name $from
    continue
  }
  record_swap $inst_name $from slew
  incr slew_swaps
}
report_figures slew

# Setup
for {set pass 1} {$pass <= 4} {incr pass} {
  set endpoints [failing_endpoints max $swap_setup_margin]
  set changed 0
  foreach endpoint $endpoints {
    set margin [endpoint_margin $endpoint]
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      continue
    }
    foreach cell [path_cells $path] {
      set inst_name [lindex $cell 0]
      if {![swappable $inst_name]} {
        continue
      }
      set before [endpoint_slack $endpoint max]
      lassign [cell_slacks $inst_name] setup_before hold_before
      set from [swap_cell $inst_name SL setup]
      if {$from eq ""} {
        continue
      }
      lassign [cell_slacks $inst_name] setup_after hold_after
      set after [endpoint_slack $endpoint max]
      if {$after <= $before || ($hold_after < $::swap_hold_margin && $hold_after < $hold_before)} {
        undo_swap $inst_name $from
        continue
      }
      record_swap $inst_name $from setup
      incr changed
      if {$after >= $margin} {
        break
      }
    }
  }
  report_figures "setup_pass_$pass"
  if {$changed == 0} {
    break
  }
}

# Hold slack through a cell's outputs: an endpoint that several paths reach at about the same slack gains only once
# each of them has, so a swap counts where the hold slack through the cell rises and the endpoint's does not fall
proc output_hold_slack {inst_name} {
  set worst Inf
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set min [get_property $pin slack_min]
    if {$min ne "" && $min ne "INF" && $min < $worst} {
      set worst $min
    }
  }
  return $worst
}

# Hold
for {set pass 1} {$pass <= 8} {incr pass} {
  set endpoints [failing_endpoints min $swap_hold_margin]
  set changed 0
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $swap_hold_margin} {
      continue
    }
    foreach cell [path_cells $path] {
      set inst_name [lindex $cell 0]
      if {![swappable $inst_name]} {
        continue
      }
      set flavor [flavor_of [[[db_inst $inst_name] getMaster] getName]]
      set next [dict get $slower $flavor]
      while {$next ne $flavor} {
        set before [endpoint_slack $endpoint min]
        set through_before [output_hold_slack $inst_name]
        set slew_before [sta::max_slew_violation_count]
        set from [swap_cell $inst_name $next hold]
        if {$from eq ""} {
          break
        }
        lassign [cell_slacks $inst_name] setup_after hold_after
        set after [endpoint_slack $endpoint min]
        if {$after < $before || [output_hold_slack $inst_name] <= $through_before
            || $setup_after < $::swap_setup_margin || [sta::max_slew_violation_count] > $slew_before} {
          undo_swap $inst_name $from
          break
        }
        record_swap $inst_name $from hold
        incr changed
        set flavor $next
        set next [dict get $slower $flavor]
        if {$after >= $swap_hold_margin} {
          break
        }
      }
      if {[endpoint_slack $endpoint min] >= $swap_hold_margin} {
        break
      }
    }
  }
  report_figures "hold_pass_$pass"
  if {$changed == 0} {
    break
  }
}


# Hold by the launching register's clock leaf
# Where every cell of a path is R already, the launching register's leaf buffer goes one flavor slower, which
# launches its registers later. A swap stands only if the endpoint gains, the design's worst setup stays at its
# margin, no hold endpoint is added and the worst hold does not fall, no pin goes over its slew limit, no sink of the
# leaf becomes later than the latest register clock pin of its clock was before, so that the clock's skew cannot
# grow, and the leaf's clock pins keep their slew limit. A lane's spread of rx_fclk is left to the clock report.
proc clock_pin_latest {pins} {
  set latest -Inf
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}
# Clock pins are held to 60 ps of slew at TT; the leaf's sinks are held to the ECO's 57 ps at the worst corner, which
# reads no lower than TT
set swap_clock_pin_slew_max 57.0
proc clock_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc leaf_of {inst_name} {
  set db [db_inst $inst_name]
  foreach iterm [$db getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
          return [list $driver $net]
        }
      }
    }
  }
  return ""
}
proc global_figures {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  set failing [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::swap_hold_margin]]
  return [list $setup $hold $failing [sta::max_slew_violation_count]]
}
set latest_before [dict create]
foreach clock [all_clocks] {
  set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock == 1"]
  dict set latest_before [get_name $clock] [clock_pin_latest $pins]
}
set leaves_tried [dict create]
set leaf_swaps 0
foreach endpoint [failing_endpoints min $swap_hold_margin] {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    continue
  }
  set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set leaf [leaf_of $start]
  if {$leaf eq ""} {
    continue
  }
  lassign $leaf driver net
  set driver_name [plain_name $driver]
  if {[dict exists $leaves_tried $driver_name]} {
    continue
  }
  dict set leaves_tried $driver_name 1
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    }
  }
  set latest Inf
  foreach clock [get_property [lindex $sinks 0] clocks] {
    if {[dict exists $latest_before [get_name $clock]]} {
      set latest [expr {min($latest, [dict get $latest_before [get_name $clock]])}]
    }
  }
  set flavor [flavor_of [[$driver getMaster] getName]]
  set next [dict get $slower $flavor]
  while {$next ne $flavor && $latest ne "Inf"} {
    set before [endpoint_slack $endpoint min]
    lassign [global_figures] setup_before hold_before failing_before slew_before
    set from [swap_cell $driver_name $next hold_leaf]
    if {$from eq ""} {
      break
    }
    set after [endpoint_slack $endpoint min]
    lassign [global_figures] setup_after hold_after failing_after slew_after
    if {$after <= $before || $setup_after < $swap_setup_margin || $failing_after > $failing_before
        || $hold_after < $hold_before || $slew_after > $slew_before
        || [clock_pin_latest $sinks] > $latest || [clock_pin_slew $sinks] > $swap_clock_pin_slew_max} {
      undo_swap $driver_name $from
      break
    }
    record_swap $driver_name $from hold_leaf
    incr leaf_swaps
    set flavor $next
    set next [dict get $slower $flavor]
    if {$after >= $swap_hold_margin} {
      break
    }
  }
}
report_figures hold_leaves

# SLVT share within the specification's limit
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
set channel [open $build_dir/reports/swap_cells.txt w]
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
set channel [open $build_dir/reports/swap_figures.txt a]
puts $channel [format "swaps %d\nslvt_share %.4f" [llength $swaps] $share]
close $channel
step [format "swap: %d cells changed flavor; SLVT %.2f%% of cells (limit %.0f%%)" [llength $swaps] \
  [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
  error [format "swap: SLVT at %.2f%% of cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
}

# Every cell keeps its place and outline, so no wire moves
write_db $swap_output
if {![info exists ::env(SWAP_SPEF)]} {
  file delete $spef
}
set memory_kb 0
set channel [open /proc/self/status r]
foreach line [split [read $channel] \n] {
  regexp {^VmHWM:\s+(\d+)} $line -> memory_kb
}
close $channel
set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
set channel [open $build_dir/reports/swap_run.txt w]
puts $channel [format "wall_min %.1f\npeak_memory_gb %.1f" $minutes [expr {$memory_kb / 1048576.0}]]
close $channel
step [format "swap: wrote %s, %.1f minutes, %.1f GB peak" $swap_output $minutes [expr {$memory_kb / 1048576.0}]]
