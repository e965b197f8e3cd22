# Timing ECO of harq_rx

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

# Extract a layout in a session of its own
# Extraction drops the router's patches from the database in memory, so it never runs in the session that writes
# the database.
if {[info exists ::env(EXTRACT_DB)]} {
  read_db $::env(EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  exit
}

# Parasitics of a written layout at both corners
# The kit has one set of extraction rules, so both corners read the same extraction.
set eco_script [file normalize [info script]]
proc read_extraction {database spef} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -threads $::threads -exit $::eco_script >@ stdout 2>@ stderr
  unset ::env(EXTRACT_DB) ::env(EXTRACT_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Database, both corners and constraints
step "eco: reading the routed database"
read_db $build_dir/5_route.odb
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
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set repair_timing 1
if {[info exists ::env(ECO_TIMING)] && $::env(ECO_TIMING) eq "0"} {
  set repair_timing 0
}
if {$repair_timing} {
  read_extraction $build_dir/5_route.odb $build_dir/5_route.spef
}

# Put cells that stand inside a fence into its group, so that legalization keeps them there
# Tree, repair and hold buffers join no group, and the legalizer would push those in a parity channel out past
# the banks' ends, 40 um from the flops that they drive.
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

# Remove the scan_out tie-offs that the stitch left behind
# The RTL ties each scan_out low through a tie cell and a buffer until the chains are stitched. The stitch moves each
# port to its chain's end, and the buffer and tie stay behind on a net that keeps the port's name, which a written
# netlist reads as a second driver of the port. The check of each cell's master keeps the walk to that chain alone.
proc remove_scan_tie_offs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {![string match "scan_out*" [$bterm getName]] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    while {$net ne "NULL" && [llength [$net getITerms]] <= 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|TIELO)} [[$driver getMaster] getName]]} {
        error "eco: the tie-off of [$bterm getName] is not a buffer and a tie cell"
      }
      set next "NULL"
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  return $removed
}
set tie_cells [remove_scan_tie_offs]
step "eco: removed $tie_cells cells of the scan_out tie-offs"

# Rename each net that shares its name with an instance
# A written netlist cannot declare a wire and a cell of one name. The stitch gave each lockup latch's output net the
# latch's own name.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_q"
    incr renamed
  }
}
step "eco: renamed $renamed nets that shared an instance's name"

# Plain fill of every flavor in use, for the gaps that an edit leaves
set flavor_fill {}
foreach flavor $vt_flavors {
  foreach master [lsearch -all -inline $fill_cells FILLER*] {
    lappend flavor_fill [regsub {_R$} $master _$flavor]
  }
}

# Worst setup and hold slack over both corners, in ps
proc worst_slacks {} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}
# Without timing repair the stage only edits the netlist, and sign-off times the result
if {$repair_timing} {
  lassign [worst_slacks] setup_before hold_before
  step [format "eco: worst setup %.1f ps, worst hold %.1f ps before" $setup_before $hold_before]
} else {
  step "eco: timing repair left out of this pass (ECO_TIMING=0)"
  lassign {0 0} setup_before hold_before
}

# Patch only a layout whose misses are small, since each round reroutes the changed nets
# A larger miss is a matter for the RTL or the placement, and the routed layout passes on unchanged.
set eco_setup_floor -60
set patched 0
set repair_setup [expr {$setup_before < 0 && $setup_before > $eco_setup_floor}]
if {$repair_timing && ($repair_setup || $hold_before < 0)} {
  step "eco: repairing"
  remove_fillers
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }
  global_route -start_incremental
  repair_design
  if {$repair_setup} {
    repair_timing -setup -repair_tns 0 -max_passes 10
  }
  repair_timing -hold -hold_margin $hold_margin

  # Hold unchanged cells in place, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement -max_displacement $place_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Remove the wires of each net whose pins changed or moved, so that the router routes it afresh
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name]
        || [dict get $pins_before $name] != [llength [$net getITerms]])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  step "eco: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

  # Route with fewer threads than the stage's
  # The router's memory grows with its threads (40 GB at fourteen in the route stage), and this session also holds
  # both corners' timing with the extracted parasitics: at fourteen threads the stage passed the machine's 47 GB and
  # was stopped by the kernel (release run of backend-04, 49 GB). The stage keeps the C library's allocator: under
  # jemalloc its first timing query after the tie-off removal stopped (ORD-2018, a pin that is no longer in the
  # database), since the removed nets' parasitics are already read.
  set eco_route_threads [expr {min($threads, 8)}]
  set_thread_count $eco_route_threads
  step "eco: detailed route at $eco_route_threads threads"

  # Route, and route again where the router stops at a pin without an access point
  # An ECO's detailed route on a routed block can stop with no access point on nets that were not touched; the nets
  # of the pins that its message names lose their wires too, and the router runs again, at most three times.
  set attempt 0
  while {[catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    incr attempt
    set freed 0
    foreach token [regexp -all -inline {[^\s()]+} $message] {
      set net [$block findNet $token]
      if {$net eq "NULL"} {
        # An instance and pin, split at the last slash that leaves a known instance
        set cut [string last / $token]
        while {$cut > 0} {
          set inst [$block findInst [string range $token 0 [expr {$cut - 1}]]]
          if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $token [expr {$cut + 1}] end]]
            if {$iterm ne "NULL"} {
              set net [$iterm getNet]
            }
            break
          }
          set cut [string last / $token [expr {$cut - 1}]]
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    step "eco: the detailed route stopped ($message); $freed nets named there to route again"
    if {$attempt >= 3 || $freed == 0} {
      error "eco: the detailed route stopped: $message"
    }
  }

  set_thread_count $threads

  # Fill again without decap cells, whose metal would stand beside routed wires, in every flavor's implant
  filler_placement $flavor_fill
  global_connect
  check_placement
  write_db $build_dir/5_eco.odb
  set patched 1
} else {
  filler_placement $flavor_fill
  global_connect
  write_db $build_dir/5_eco.odb
}
step "eco: wrote $build_dir/5_eco.odb"

# Figures after the patch
if {$patched} {
  read_extraction $build_dir/5_eco.odb $build_dir/5_eco.spef
  lassign [worst_slacks] setup_after hold_after
  set drc_count [drt::detailed_route_num_drvs]
} else {
  lassign [list $setup_before $hold_before] setup_after hold_after
  set drc_count "unchanged"
}
set channel [open $build_dir/reports/eco_figures.txt w]
if {$repair_timing} {
  puts $channel [format "setup_before_ps %.1f\nhold_before_ps %.1f\nsetup_after_ps %.1f\nhold_after_ps %.1f" \
    $setup_before $hold_before $setup_after $hold_after]
  step [format "eco: worst setup %.1f ps, worst hold %.1f ps after" $setup_after $hold_after]
} else {
  puts $channel "timing unmeasured"
}
puts $channel "scan_tie_cells_removed $tie_cells"
puts $channel "patched $patched"
puts $channel "routing_violations $drc_count"
close $channel

# Wall time and peak memory of the stage
set memory_kb 0
set channel [open /proc/self/status r]
foreach line [split [read $channel] \n] {
  regexp {^VmHWM:\s+(\d+)} $line -> memory_kb
}
close $channel
set minutes [expr {([clock seconds] - $stage_start) / 60.0}]
set channel [open $build_dir/reports/eco_run.txt w]
puts $channel [format "wall_min %.1f\npeak_memory_gb %.1f" $minutes [expr {$memory_kb / 1048576.0}]]
close $channel
step [format "eco: %.1f minutes, %.1f GB peak" $minutes [expr {$memory_kb / 1048576.0}]]
