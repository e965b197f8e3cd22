# Timing ECO of harq_rx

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

# The ECO runs in three sessions
# The repair session holds both corners' timing with the routed parasitics and writes the repaired placement, with
# the wires of every net that it left alone, as a database and a DEF. The route session reads the DEF alone, holds
# each net that keeps its wires as special wiring, which the detailed router keeps as it stands, and routes the
# changed nets. The splice session writes the changed nets' wiring into the repaired database. A detailed route of
# the database itself routes the whole die again (142.5 min and 40.3 GB at fourteen threads on the release
# database: run eco-01).
set eco_step repair
if {[info exists ::env(ECO_STEP)]} {
  set eco_step $::env(ECO_STEP)
}
if {$eco_step ni {repair route splice route_all}} {
  error "eco: ECO_STEP is '$eco_step', not repair, route, splice or route_all"
}
# The stage runs its three sessions once a round; each round after the first repairs the last round's routed
# database with that database's own extraction, in which the cells and wires of the last round's repair are seen
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
set eco_input $build_dir/5_route.odb
# The route that follows the repair: whole (the route session's own global route of the whole die) or held
set eco_route whole
if {[info exists ::env(ECO_ROUTE)]} {
  set eco_route $::env(ECO_ROUTE)
}
if {$eco_route ni {whole held}} {
  error "eco: ECO_ROUTE is '$eco_route', not whole or held"
}
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
set placed_db $build_dir/5_eco_placed.odb
set placed_def $build_dir/5_eco_placed.def
set placed_guides $build_dir/5_eco_placed.guide
set changed_nets $build_dir/5_eco_changed.txt
set changed_cells $build_dir/5_eco_changed_cells.txt
set routed_def $build_dir/5_eco_routed.def
set routed_nets $build_dir/5_eco_routed.txt

# Wall time and peak memory of the session
proc report_session {name} {
  set memory_kb 0
  set channel [open /proc/self/status r]
  foreach line [split [read $channel] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> memory_kb
  }
  close $channel
  set minutes [expr {([clock seconds] - $::stage_start) / 60.0}]
  set channel [open $::build_dir/reports/eco_${name}_${::eco_round}_run.txt w]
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

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# Guides of the named nets, from a guide file of every net, into a file of their own
proc filter_guides {source target names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 0
  }
  set in [open $source r]
  set out [open $target w]
  set keep 0
  while {[gets $in line] >= 0} {
    if {$line ne "(" && $line ne ")" && [llength [split $line]] == 1} {
      set keep [dict exists $wanted $line]
      if {$keep} {
        dict incr wanted $line
      }
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  set missing {}
  dict for {name count} $wanted {
    if {$count == 0} {
      lappend missing $name
    }
  }
  return $missing
}

if {$eco_step eq "route"} {
  source $flow_dir/harq_rx/eco_route.tcl
  exit
}
if {$eco_step eq "splice"} {
  source $flow_dir/harq_rx/eco_splice.tcl
  exit
}
if {$eco_step eq "route_all"} {
  source $flow_dir/harq_rx/eco_route_all.tcl
  exit
}

# Repair session
file delete -force $placed_db $placed_def $placed_guides $changed_nets $changed_cells $routed_def $routed_nets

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
read_db $eco_input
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

# The first round starts the figures; later rounds add theirs under their number
set channel [open $build_dir/reports/eco_figures.txt [expr {$eco_round == 1 ? "w" : "a"}]]
puts $channel "round $eco_round\nscan_tie_cells_removed $tie_cells"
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
# and their slew comes from the wire: on the release database each such pin read within 4 ps at SS and TT. The leaf's
# pins are cut into groups of at most split_span_um along the longer axis of their box, refined by nearest centre;
# the leaf's buffer keeps one group and a buffer of its master, driven by the same net, takes each other group, each
# at the pin nearest its group's centre. Halves by the median alone left two leaves with far halves 61 and 90 um wide,
# whose pins read 81.3 and 105.3 ps at TT after routing (run eco-01). The limit is judged at SS, which reads no lower
# than TT.
set clock_pin_slew_max_ps 57
set split_span_um 40
set split_buffers {}

# Groups of points {x y item}: contiguous slices along one axis, then a few rounds of assignment to the nearest centre
proc cluster_points {points parts axis} {
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set centres {}
  for {set part 0} {$part < $parts} {incr part} {
    set slice [lrange $points [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set x 0.0
    set y 0.0
    foreach point $slice {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$x / [llength $slice]}] [expr {$y / [llength $slice]}]]
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    foreach point $points {
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    set kept {}
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      lappend kept $group
    }
  }
  return $kept
}

proc split_clock_leaves {limit_ps span_um tag} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set parts [expr {max(2, int(ceil(max($span_x, $span_y) / ($span_um * $dbu))))}]
    set groups [cluster_points $points $parts $axis]
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set name [$buffer getName]
    set index 0
    set widths {}
    foreach group $groups {
      if {$index == 0} {
        set inst $buffer
      } else {
        set inst [odb::dbInst_create $block [$buffer getMaster] ${name}_split${tag}_$index]
        set group_net [odb::dbNet_create $block [$net getName]_split${tag}_$index]
        $group_net setSigType CLOCK
        [$inst findITerm A] connect $input_net
        [$inst findITerm Y] connect $group_net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $group_net
        }
      }
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      # At the pin nearest the group's centre, which stands in a row that its registers use: a centre inside an SRAM
      # or its halo sent the legalizer 20 um away on the first try
      set nearest [lindex [lsort -integer -index 0 [lmap point $group {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] [lindex $point 0] [lindex $point 1]
      }]] 0]
      set gx [lsort -integer [lmap point $group {lindex $point 0}]]
      set gy [lsort -integer [lmap point $group {lindex $point 1}]]
      lappend widths [format "%.0f" [expr {max([lindex $gx end] - [lindex $gx 0], [lindex $gy end] - [lindex $gy 0]) / double($dbu)}]]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      # The clock stage leaves its buffers FIRM; these are legalized with the repair's cells, then held again
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[lindex $nearest 1] - $width / 2}] [expr {[lindex $nearest 2] - $height / 2}]
      $inst setPlacementStatus PLACED
      lappend ::split_buffers $inst
      incr index
    }
    lappend split [format "%s %d %.1f %d %s" [$net getName] [llength $sinks] $worst [llength $groups] [join $widths ,]]
  }
  return $split
}

# Clock skew of core_clk, before any repair reads the clock arrivals
# The clock report holds core_clk's sinks within 80 ps at every corner. On the ECO's first database the routed tree
# spread them over 102.6 ps at SS (signoff-05): one SRAM pin at 236.1 ps and the gated leaves of the third parity
# column bank at about 247 ps, against 338.7 ps for the latest. A window of 64 ps leaves room for the route of the
# new buffers and for the other corners; on that database it took four buffers and read 268.8 to 338.7 ps, with the
# worst setup and hold unchanged (a trial of this step outside the flow).
source $flow_dir/harq_rx/eco_skew.tcl
set clock_skew_window_ps 64
lassign [balance_clock_skew core_clk $clock_skew_window_ps 15 6] skew_before skew_after skew_buffers
lappend split_buffers {*}$skew_buffers
set channel [open $build_dir/reports/eco_figures.txt a]
puts $channel "clock_skew core_clk sinks_before_ps $skew_before sinks_after_ps $skew_after delay_buffers [llength $skew_buffers]"
close $channel

# Design rules, with the scan enable's case analysis lifted
# The functional constraints hold scan_en by case analysis, and repair_design passes over a constant net; its
# routed loads in the parity banks reached 675 ps of slew at SS (signoff-04). Slow slews on the slowest paths also
# cost setup: on the release database the repair alone took the worst setup from -180.5 to -122.3 ps (a trial of
# this stage's steps outside the flow).
# The incremental global route gives the held route its guides. The route of the whole die makes its own global
# route, and with 8,073 changed nets this one was still in its maze route after 26 minutes (run eco-06).
if {$eco_route eq "held"} {
  global_route -start_incremental
}
unset_case_analysis [get_ports scan_en]
# A longest wire of 80 um with slew and capacitance margins (commit 070531a) took the routed slew misses from 426 to
# 112 pins, and setup at SS from -69.3 to -236.6 ps, since its 3,055 repeaters on 2,409 nets, critical ones among
# them, were timed as wires of no length until routed (run eco-06). It is held back.
repair_design
set_case_analysis 0 [get_ports scan_en]
report_figures design_rules
sta::redirect_file_begin $build_dir/reports/eco_slew.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# Margins of the repair for the route of the whole die that follows it
# The route of the whole die starts from no wire, so every path's routed wires change, not only those of the cells
# that the repair changed. Between the first and second rounds' routed databases, the setup slack at SS of the 914
# endpoints within 120 ps in both moved by -1.3 ps
# at the median, -21.2 ps at the 5% quantile and -26.8 ps at the 1% quantile, and the worst, write_entry[43], by
# -83.0 ps from +25.2 ps; hold slack at FF of 24,771 endpoints moved by -2.6 and -7.2 ps at those quantiles (run
# eco-05). The repair therefore holds setup to a margin of 30 ps and hold to one of 8 ps, and reports its figures
# against 0 ps.
set eco_setup_margin 30
set eco_hold_margin 8

# Setup by threshold voltage first: a faster flavor of a cell has the same outline and pins, so its wires stay
# Pins are not swapped, since a swap would leave the routed wires on the wrong pins.
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap -repair_tns 100 -max_passes 10
lassign [report_figures threshold] setup_vt hold_vt

# Then sizing and buffering where setup still misses its margin by a little
# A larger miss is a matter for the RTL or the placement, since each changed cell reroutes its nets.
set eco_setup_floor -60
if {$setup_vt < $eco_setup_margin && $setup_vt > $eco_setup_floor} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -repair_tns 100 -max_passes 10
  report_figures setup
}
# Hold: the first round's repair read 0.0 ps with no margin and its routed layout -14.1 ps at FF (run eco-01), of
# which the split leaves and the whole die's new route took most; the next round repairs against its own extraction
repair_timing -hold -hold_margin $eco_hold_margin
report_figures hold

# The clock leaves are split after the timing repair
# Nets that the session changes have no parasitics of their own beside the extraction (an estimate of them stops
# repair_design with EST-0104), so the split leaves' pins read as if they had no wire: 20 ps early, and hold -28.7 ps
# before any repair, where the routed leaves will be a few ps earlier than now. The repair therefore sees the routed
# trees, and the next round repairs hold on the routed split.
set split_leaves [split_clock_leaves $clock_pin_slew_max_ps $split_span_um $eco_round]
set channel [open $build_dir/reports/eco_figures.txt a]
foreach leaf $split_leaves {
  puts $channel "clock_leaf_split $leaf"
}
close $channel
step "eco: split [llength $split_leaves] clock leaves over $clock_pin_slew_max_ps ps of pin slew: [join $split_leaves {; }]"

# Split each wide scan-enable leaf
# The repair's buffers on the scan enable's nets see no wire on their new nets, so they take leaves as wide as the
# routed net allows: on the second round's routed database wire11374 (BUFx16f) drove 40 SE pins of the first parity
# row bank over 39 x 24 um from the box's west corner, and its routed net, 27.2 fF over 7.1 kOhm of wire, gave
# 616 ps of slew at SS; with wire11376 and wire10839 it held 99 of the 319 slew misses in the shift mode (run
# signoff-08). Each buffer-driven net whose loads are all SE pins and whose pins spread over more than se_span_um is
# cut into groups of at most that span, as the clock leaves are; the buffer keeps one group and moves to the pin
# nearest its centre, and a buffer of its master, fed by the same net, takes each other group.
set se_span_um 20
set se_min_pins 8
proc split_scan_enable_leaves {span_um min_pins tag} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set sinks {}
    set all_se 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
        if {[[$iterm getMTerm] getName] ne "SE"} {
          set all_se 0
        }
      }
    }
    if {!$all_se || $driver eq "" || [llength $sinks] < $min_pins || [llength [$net getBTerms]] > 0} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
    set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($span_x, $span_y) <= $span_um * $dbu} {
      continue
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set parts [expr {max(2, int(ceil(max($span_x, $span_y) / double($span_um * $dbu))))}]
    set groups [cluster_points $points $parts $axis]
    set input_net [[$buffer findITerm A] getNet]
    set name [$buffer getName]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set inst $buffer
      } else {
        set inst [odb::dbInst_create $block [$buffer getMaster] ${name}_se${tag}_$index]
        set group_net [odb::dbNet_create $block [$net getName]_se${tag}_$index]
        [$inst findITerm A] connect $input_net
        [$inst findITerm Y] connect $group_net
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $group_net
        }
      }
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set nearest [lindex [lsort -integer -index 0 [lmap point $group {
        list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] [lindex $point 0] [lindex $point 1]
      }]] 0]
      $inst setLocation [expr {[lindex $nearest 1] - [[$inst getMaster] getWidth] / 2}] \
        [expr {[lindex $nearest 2] - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr index
    }
    lappend split [format "%s %d %.0fx%.0f %d" [$net getName] [llength $sinks] [expr {$span_x / double($dbu)}] \
      [expr {$span_y / double($dbu)}] [llength $groups]]
  }
  return $split
}
set se_leaves [split_scan_enable_leaves $se_span_um $se_min_pins $eco_round]
set channel [open $build_dir/reports/eco_figures.txt a]
foreach leaf $se_leaves {
  puts $channel "scan_enable_split $leaf"
}
puts $channel "scan_enable_leaves_split [llength $se_leaves]"
close $channel
step "eco: split [llength $se_leaves] scan-enable leaves wider than $se_span_um um"

# Repeaters on the nets whose routed wires are too long for their drivers, with the scan enable's case analysis
# lifted as for repair_design
source $flow_dir/harq_rx/eco_repeat.tcl
set repeat_count 0
unset_case_analysis [get_ports scan_en]
set repeated [repeat_long_nets $repeat_slew_ps]
set_case_analysis 0 [get_ports scan_en]
write_lines $build_dir/reports/eco_repeat.txt \
  [concat [list "# net driver pins worst_slew_ps driver_setup_slack_ps repeaters"] $repeated]
set channel [open $build_dir/reports/eco_figures.txt a]
puts $channel "repeated_nets [llength $repeated] repeaters $repeat_count"
puts $channel "repeat_points_refused_full_bins $repeat_bins_full full_fences $repeat_fences_full"
close $channel
step "eco: $repeat_count repeaters on [llength $repeated] nets whose loads read over $repeat_slew_ps ps"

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

# Second pass of repeaters, on the global route's estimate of the repaired placement
# The route of the whole die routes this placement from a global route of its own at the same reserve. The held route
# keeps the repair session's incremental global route, so it takes the first pass alone.
set repeat_estimate_slew_ps 250
set wires_removed 0
set repeat_estimate_scale 0.6
if {$eco_route eq "whole"} {
  # The route of the whole die removes every signal wire, and so does this global route: with the routed wires in
  # place it was still running after 20 minutes, where the route's own takes 4 (run eco-06)
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set wires_removed 1
  dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  set estimate_before [sta::max_slew_violation_count]
  set cells_placed [dict create]
  foreach inst [$block getInsts] {
    dict set cells_placed [$inst getName] 1
  }
  set repeat_count_first $repeat_count
  set repeated_estimate [repeat_estimated_nets $repeat_estimate_slew_ps $repeat_estimate_scale]
  set_case_analysis 0 [get_ports scan_en]
  set channel [open $build_dir/reports/eco_repeat.txt a]
  puts $channel [join $repeated_estimate \n]
  close $channel
  set channel [open $build_dir/reports/eco_figures.txt a]
  puts $channel "estimate_slew_pins $estimate_before estimate_repeated_nets [llength $repeated_estimate]\
 estimate_repeaters [expr {$repeat_count - $repeat_count_first}]"
  close $channel
  step "eco: global route estimate: $estimate_before slew pins over; [expr {$repeat_count - $repeat_count_first}]\
 repeaters on [llength $repeated_estimate] nets whose estimate reads over $repeat_estimate_slew_ps ps"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_placed [$inst getName]]} {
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
}

# Remove the wires of each net whose pins changed or moved, so that the router routes it afresh
# A cell that changed flavor alone keeps its place and pins, and its nets keep their wires.
set touched [dict create]
set flavor_only 0
set changed_cell_names {}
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
  lappend changed_cell_names $name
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

if {$eco_route eq "held"} {
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
}
if {[dict size $touched] == 0 && !$wires_removed} {
  # Nothing to route: flavors alone changed
  filler_placement $flavor_fill
  global_connect
  check_placement
  write_db $build_dir/5_eco.odb
  step "eco: wrote $build_dir/5_eco.odb"
} else {
  # The route session's inputs: the design as DEF, the nets to route and every net's guides
  set names {}
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names $name
    }
  }
  write_db $placed_db
  write_lines $changed_nets $names
  write_lines $changed_cells $changed_cell_names
  if {$eco_route eq "held"} {
    write_def $placed_def
    write_guides $placed_guides
    step "eco: wrote $placed_db, its DEF and guides, and [llength $names] nets for the held route"
  } else {
    step "eco: wrote $placed_db and [llength $names] changed nets for the route of the whole die"
  }
}
report_session repair
