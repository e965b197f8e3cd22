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

# The ECO runs in two sessions, as the route stage does
# The repair session holds both corners' timing with the routed parasitics; the route session loads no timing views,
# so that the detailed router has the machine's memory to itself (49 GB, and the kernel stopped the stage, when
# both ran in one session at fourteen threads: release run of backend-04).
set eco_step repair
if {[info exists ::env(ECO_STEP)]} {
  set eco_step $::env(ECO_STEP)
}
if {$eco_step ni {repair route}} {
  error "eco: ECO_STEP is '$eco_step', not repair or route"
}
set placed_db $build_dir/5_eco_placed.odb

# Wall time and peak memory of the session
proc report_session {name} {
  set memory_kb 0
  set channel [open /proc/self/status r]
  foreach line [split [read $channel] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> memory_kb
  }
  close $channel
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  set channel [open $::build_dir/reports/eco_${name}_run.txt w]
  puts $channel [format "wall_min %.1f\npeak_memory_gb %.1f" $minutes [expr {$memory_kb / 1048576.0}]]
  close $channel
  step [format "eco: %s %.1f minutes, %.1f GB peak" $name $minutes [expr {$memory_kb / 1048576.0}]]
}

# Plain fill of every flavor in use, for the gaps that an edit leaves
set flavor_fill {}
foreach flavor $vt_flavors {
  foreach master [lsearch -all -inline $fill_cells FILLER*] {
    lappend flavor_fill [regsub {_R$} $master _$flavor]
  }
}

# Route session: the repaired placement's changed nets, then fill
if {$eco_step eq "route"} {
  if {![file exists $placed_db]} {
    # The repair session left nothing to route and wrote the ECO's database itself
    if {![file exists $build_dir/5_eco.odb] || [file mtime $build_dir/5_eco.odb] < [file mtime $build_dir/5_route.odb]} {
      error "eco: neither a repaired placement nor the ECO's database from the repair session"
    }
    step "eco: nothing to route"
    exit
  }
  read_db $placed_db
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  step "eco: detailed route at $threads threads"

  # Route, and route again where the router stops at a pin without an access point
  # An ECO's detailed route on a routed block can stop with no access point on nets that were not touched; the nets
  # of the pins that its message names lose their wires too, and the router runs again, at most three times.
  # The router's error carries its message number alone, so its messages are captured and the pins read from them.
  set attempt 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set router_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    incr attempt
    set freed 0
    foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} $router_log] {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: the router names pin $pin, whose instance is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr freed
    }
    step "eco: the detailed route stopped ($message); $freed pins without access named there, their nets to route again"
    if {$attempt >= 3 || $freed == 0} {
      error "eco: the detailed route stopped: $message"
    }
  }
  set drc_count [drt::detailed_route_num_drvs]
  step "eco: $drc_count routing violations"

  # Fill again without decap cells, whose metal would stand beside routed wires, in every flavor's implant
  filler_placement $flavor_fill
  global_connect
  check_placement
  write_db $build_dir/5_eco.odb
  file delete $placed_db
  step "eco: wrote $build_dir/5_eco.odb"
  set channel [open $build_dir/reports/eco_figures.txt a]
  puts $channel "routing_violations $drc_count"
  close $channel
  report_session route
  exit
}

# Repair session
file delete -force $placed_db $build_dir/reports/eco_figures.txt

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
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set repair_timing 1
if {[info exists ::env(ECO_TIMING)] && $::env(ECO_TIMING) eq "0"} {
  set repair_timing 0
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

# Worst setup and hold slack over both corners, in ps
proc worst_slacks {} {
  # Read each figure before the next search, which frees the paths of the last one
  set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

# Setup, hold and design-rule figures at one point of the repair, into the stage's figures
proc report_figures {tag} {
  lassign [worst_slacks] setup hold
  set setup_failing [llength [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 0]]
  set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 0]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set channel [open $::build_dir/reports/eco_figures.txt a]
  puts $channel [format "%s setup_ps %.1f setup_failing %d hold_ps %.1f hold_failing %d slew_pins %d capacitance_pins %d" \
    $tag $setup $setup_failing $hold $hold_failing $slew $capacitance]
  close $channel
  step [format "eco: %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d), %d slew and %d capacitance pins over" \
    $tag $setup $setup_failing $hold $hold_failing $slew $capacitance]
  return [list $setup $hold]
}

# Cells in use, and the SLVT share among them
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Footprint of a master without its threshold flavor: cells of one footprint have the same outline and pins
proc footprint {master_name} {
  return [regsub {_(L|R|SL)$} $master_name {}]
}

set channel [open $build_dir/reports/eco_figures.txt w]
puts $channel "scan_tie_cells_removed $tie_cells"
close $channel

if {!$repair_timing} {
  # Without timing repair the stage only edits the netlist, and sign-off times the result
  step "eco: timing repair left out of this pass (ECO_TIMING=0)"
  filler_placement $flavor_fill
  global_connect
  write_db $build_dir/5_eco.odb
  step "eco: wrote $build_dir/5_eco.odb"
  set channel [open $build_dir/reports/eco_figures.txt a]
  puts $channel "timing unmeasured\npatched 0"
  close $channel
  report_session repair
  exit
}

# The routed parasitics of the edited database
# The tie-off removal comes first, so that no parasitics of a removed net are read (ORD-2018 under jemalloc, when
# the removal followed the read).
write_db $build_dir/5_eco_input.odb
read_extraction $build_dir/5_eco_input.odb $build_dir/5_eco_input.spef
file delete $build_dir/5_eco_input.odb
lassign [report_figures before] setup_before hold_before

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

# Split each clock leaf whose clock pins see too much slew
# Clock pins are held to 60 ps of slew at TT. The leaves that missed it after routing (signoff-04: 53 pins, worst
# 70.8 ps, on four register leaves of 40 pins and a clock gate's leaf) are driven by the largest clock buffer already,
# and their slew comes from the wire: on the release database each such pin read within 4 ps at SS and TT. A second
# buffer of the leaf's master, driven by the same net, takes the half of the pins on the far side of the leaf's longer
# axis; each buffer then stands at the centre of its half. The limit is judged at SS, which reads no lower than TT.
set clock_pin_slew_max_ps 57
set split_buffers {}
proc split_clock_leaves {limit_ps} {
  set block [ord::get_db_block]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # Leaves alone: a net that drives the tree's own buffers is left to the tree
    set leaf 1
    foreach iterm $sinks {
      if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]] || [string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set worst 0.0
    set points {}
    foreach iterm $sinks {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    if {$worst <= $limit_ps} {
      continue
    }
    # Halves along the longer axis of the pins' box
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set near [lrange $points 0 [expr {$half - 1}]]
    set far [lrange $points $half end]
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set name [$buffer getName]
    set twin [odb::dbInst_create $block [$buffer getMaster] ${name}_split]
    set twin_net [odb::dbNet_create $block [$net getName]_split]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm Y] connect $twin_net
    foreach point $far {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    foreach {inst group} [list $buffer $near $twin $far] {
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      # At the pin nearest the half's centre, which stands in a row that its registers use: a centre inside an SRAM
      # or its halo sent the legalizer 20 um away on the first try
      set nearest [lindex [lsort -integer -index 0 [lmap point $group {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] [lindex $point 0] [lindex $point 1]
      }]] 0]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      # The clock stage leaves its buffers FIRM; these two are legalized with the repair's cells, then held again
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[lindex $nearest 1] - $width / 2}] [expr {[lindex $nearest 2] - $height / 2}]
      $inst setPlacementStatus PLACED
    }
    lappend split [format "%s %d %.1f" [$net getName] [llength $sinks] $worst]
    lappend ::split_buffers $buffer $twin
  }
  return $split
}

# Design rules, with the scan enable's case analysis lifted
# The functional constraints hold scan_en by case analysis, and repair_design passes over a constant net; its
# routed loads in the parity banks reached 675 ps of slew at SS (signoff-04). Slow slews on the slowest paths also
# cost setup: on the release database the repair alone took the worst setup from -180.5 to -122.3 ps (a trial of
# this stage's steps outside the flow).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_figures design_rules
sta::redirect_file_begin $build_dir/reports/eco_slew.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# Setup by threshold voltage first: a faster flavor of a cell has the same outline and pins, so its wires stay
# Pins are not swapped, since a swap would leave the routed wires on the wrong pins.
repair_timing -setup -sequence vt_swap -skip_pin_swap -repair_tns 100 -max_passes 10
lassign [report_figures threshold] setup_vt hold_vt

# Then sizing and buffering where setup still misses by a little
# A larger miss is a matter for the RTL or the placement, since each changed cell reroutes its nets.
set eco_setup_floor -60
if {$setup_vt < 0 && $setup_vt > $eco_setup_floor} {
  repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes 10
  report_figures setup
}
repair_timing -hold -hold_margin $hold_margin
report_figures hold

# The clock leaves are split after the timing repair
# Nets that the session changes have no parasitics of their own beside the extraction (an estimate of them stops
# repair_design with EST-0104), so the split leaves' pins read as if they had no wire: 20 ps early, and hold -28.7 ps
# before any repair, where the routed leaves will be a few ps earlier than now. The repair therefore sees the routed
# trees, and sign-off judges the split.
set split_leaves [split_clock_leaves $clock_pin_slew_max_ps]
set channel [open $build_dir/reports/eco_figures.txt a]
foreach leaf $split_leaves {
  puts $channel "clock_leaf_split $leaf"
}
close $channel
step "eco: split [llength $split_leaves] clock leaves over $clock_pin_slew_max_ps ps of pin slew: [join $split_leaves {; }]"

# SLVT share within the specification's limit
set share [slvt_share]
step [format "eco: SLVT %.2f%% of cells (limit %.0f%%)" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
  error [format "eco: the repair took SLVT to %.2f%% of cells, over %.0f%%" [expr {100 * $share}] \
    [expr {100 * $slvt_share_max}]]
}

# Hold unchanged cells, and cells that changed flavor alone, in place, so that only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [$inst getLocation]
      && [footprint [lindex [dict get $cells_before $name] 1]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement -max_displacement $place_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $split_buffers {
  $inst setPlacementStatus FIRM
}
check_placement

# Remove the wires of each net whose pins changed or moved, so that the router routes it afresh
# A cell that changed flavor alone keeps its place and pins, and its nets keep their wires.
set touched [dict create]
set flavor_only 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] location master_before
    if {$location eq [$inst getLocation] && [footprint $master_before] eq [footprint $master]} {
      if {$master_before ne $master} {
        incr flavor_only
      }
      continue
    }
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
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
step "eco: $flavor_only cells changed flavor alone, $added cells added; [dict size $touched] nets to route again"
set channel [open $build_dir/reports/eco_figures.txt a]
puts $channel "flavor_only_cells $flavor_only\nadded_cells $added\nnets_rerouted [dict size $touched]"
puts $channel [format "slvt_share %.4f" $share]
close $channel

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
if {[dict size $touched] == 0} {
  # Nothing to route: flavors alone changed
  filler_placement $flavor_fill
  global_connect
  check_placement
  write_db $build_dir/5_eco.odb
  step "eco: wrote $build_dir/5_eco.odb"
} else {
  write_db $placed_db
  step "eco: wrote $placed_db for the route session"
}
report_session repair
