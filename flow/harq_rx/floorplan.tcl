# Floorplan of harq_rx

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
source $flow_dir/harq_rx/scan.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

# Netlist
step "floorplan: reading the netlist"
load_kit slow
read_verilog $build_dir/1_synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops count in the outline
scan_swap

# Outline from the utilization on a 3:2 rectangle
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {round(sqrt($core_area * $core_aspect) / $macro_grid_x) * $macro_grid_x}]
set core_height [expr {round($core_width / $core_aspect / $macro_grid_y) * $macro_grid_y}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
step [format "floorplan: %d cells of %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_count $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the sizing for the floorplan check
foreach {name value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area core_utilization $core_utilization] {
  odb::dbDoubleProperty_create $block floorplan_$name $value
}

# Find the macros by query
set parity {}
set sequence {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {u_(row|col)_bank\[([0-9]+)\]} $name -> set bank]} {
      error "floorplan: parity macro $name is neither a row nor a column bank"
    }
    dict set parity $set $bank $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend sequence [list $name $inst]
  }
}
if {[dict size [dict get $parity row]] != 4 || [dict size [dict get $parity col]] != 4 || [llength $sequence] != 4} {
  error "floorplan: expected 4 row banks, 4 column banks and 4 sequence banks"
}
set sequence [lmap entry [lsort -dictionary -index 0 $sequence] {lindex $entry 1}]
set bank_master [[dict get $parity row 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set sequence_master [[lindex $sequence 0] getMaster]
set sequence_width [expr {double([$sequence_master getWidth]) / $dbu}]
set sequence_height [expr {double([$sequence_master getHeight]) / $dbu}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Round a position up to the next site from the core's west edge
proc on_site_grid {x} {
  set steps [expr {ceil(($x - $::core_left) / $::macro_grid_x - 1e-6)}]
  return [expr {$::core_left + $steps * $::macro_grid_x}]
}

# Sequence table, flush with the north-east corner
set sequence_group_width [expr {4 * $sequence_width + 2 * $sequence_channel_width + $parity_pair_gap + 3 * $macro_grid_x}]
set sequence_left [expr {$core_left + [snap [expr {$core_width - $sequence_group_width}] $macro_grid_x]}]
set sequence_bottom [expr {$core_bottom + [snap [expr {$core_height - $sequence_height}] $macro_grid_y]}]

# Parity row, in the middle unless the sequence banks need the room above it
set pair_width [expr {2 * $bank_width + $parity_channel_width}]
set row_width [expr {4 * $pair_width + 3 * $parity_pair_gap + 7 * $macro_grid_x}]
set spare_width [expr {$core_width - $row_width}]
if {$spare_width < 0} {
  error "floorplan: the core is [format %.2f [expr {-$spare_width}]] um too narrow for the parity row"
}
set row_left [expr {$core_left + [snap [expr {$spare_width * $ingress_strip_width / ($ingress_strip_width + $egress_strip_width)}] $macro_grid_x]}]
set row_bottom [expr {$core_bottom + [snap [expr {($core_height - $bank_height) / 2}] $macro_grid_y]}]
set highest_bottom [expr {$core_bottom + [snap [expr {$sequence_bottom - $core_bottom - $north_gap - $bank_height}] $macro_grid_y]}]
if {$row_bottom > $highest_bottom} {
  step [format "floorplan: parity row moved %.2f um south to clear the sequence banks" [expr {$row_bottom - $highest_bottom}]]
  set row_bottom $highest_bottom
}
if {$row_bottom - $core_bottom < $south_band_min} {
  error "floorplan: the south band is only [format %.2f [expr {$row_bottom - $core_bottom}]] um high"
}

# Place the parity pairs back to back: row bank mirrored with pins east, column bank with pins west
set channels {}
set x $row_left
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro -macro_name [[dict get $parity row $bank] getName] -location [list $x $row_bottom] -orientation MY
  set channel_left [expr {$x + $bank_width}]
  set x [on_site_grid [expr {$channel_left + $parity_channel_width}]]
  place_macro -macro_name [[dict get $parity col $bank] getName] -location [list $x $row_bottom] -orientation R0
  dict set channels $bank [list $channel_left $x]
  set x [on_site_grid [expr {$x + $bank_width + $parity_pair_gap}]]
}

# Place the sequence banks as two facing pairs
set x $sequence_left
foreach {west east} $sequence {
  place_macro -macro_name [$west getName] -location [list $x $sequence_bottom] -orientation MY
  set x [on_site_grid [expr {$x + $sequence_width + $sequence_channel_width}]]
  place_macro -macro_name [$east getName] -location [list $x $sequence_bottom] -orientation R0
  set x [on_site_grid [expr {$x + $sequence_width + $parity_pair_gap}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows around the macros, and taps in every row segment
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fence each parity channel's pipeline into its channel
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [dict get $channels $bank] channel_left channel_right
  set box [lmap value [list [expr {$channel_left + $macro_halo}] $row_bottom \
    [expr {$channel_right - $macro_halo}] [expr {$row_bottom + $bank_height}]] {expr {round($value * $dbu)}}]
  set region [odb::dbRegion_create $block parity_channel_$bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region parity_channel_$bank]
  set fenced_area 0.0
  set fenced 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $parity_channel_patterns {
      if {[string match [string map [list BANK $bank] $pattern] $name]} {
        $group addInst $inst
        set master [$inst getMaster]
        set fenced_area [expr {$fenced_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr fenced
        break
      }
    }
  }
  lassign $box x1 y1 x2 y2
  set channel_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  step [format "floorplan: parity channel %d holds %d cells, %.1f of %.1f um2" $bank $fenced $fenced_area $channel_area]
  if {$fenced == 0} {
    error "floorplan: no cell matches the pipeline of parity channel $bank"
  }
  if {$fenced_area > $channel_fill_max * $channel_area} {
    error "floorplan: parity channel $bank is over [expr {round($channel_fill_max * 100)}]% full"
  }
}

# Fence the parity store's shared logic at the row's two ends
# The row's long edges then carry only the feedthrough and a few control nets, and the buses between the ends and
# the channels run along the row over the banks. Each region is as tall as the row and as wide as its cells need at
# the fill target.
set row_right [expr {double([[[dict get $parity col 3] getBBox] xMax]) / $dbu}]
set end_cells [dict map {side patterns} $parity_end_patterns {list}]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  dict for {side patterns} $parity_end_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend end_cells $side $inst
        break
      }
    }
  }
}
dict for {side cells} $end_cells {
  if {[llength $cells] == 0} {
    error "floorplan: no cell matches the parity store's $side end"
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set width [expr {ceil($area / $parity_end_fill / $bank_height / $macro_grid_x) * $macro_grid_x}]
  if {$side eq "west"} {
    set right [expr {$row_left - $macro_halo}]
    set left [on_site_grid [expr {$right - $width}]]
  } else {
    set left [on_site_grid [expr {$row_right + $macro_halo}]]
    set right [expr {$left + $width}]
  }
  set box [lmap value [list $left $row_bottom $right [expr {$row_bottom + $bank_height}]] {expr {round($value * $dbu)}}]
  set region [odb::dbRegion_create $block parity_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region parity_$side]
  foreach inst $cells {
    $group addInst $inst
  }
  step [format "floorplan: parity store's %s end holds %d cells, %.1f um2 in %.2f x %.2f um at x %.2f" \
    $side [llength $cells] $area [expr {$right - $left}] $bank_height $left]
}

source $flow_dir/harq_rx/pins.tcl
source $flow_dir/harq_rx/pdn.tcl

# Every supply shape must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_floorplan.odb
step "floorplan: wrote $build_dir/2_floorplan.odb"
