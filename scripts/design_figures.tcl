# Utilization and threshold-voltage mix

# Limit of the specification, in percent of cells
set slvt_limit 28

proc stop {text} {
  puts "DESIGN FIGURES FAIL: $text"
  exit 1
}

proc figure {name value} {
  puts "design figures: $name $value"
  flush stdout
}

# Database
if {![info exists ::env(FIGURES_DB)] || ![file exists $::env(FIGURES_DB)]} {
  stop "set FIGURES_DB to an existing database"
}
set database $::env(FIGURES_DB)
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
figure database $database

# Count cells by kind and flavor
# Fill and decap cells are physical only, so they count neither in the utilization nor in the flavor mix.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set flavors [dict create L 0 R 0 SL 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    stop "cell [$inst getName] has master [$master getName] of no known flavor"
  }
  dict incr flavors $flavor
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
if {$cells == 0} {
  stop "$database holds no standard cells"
}
if {$unplaced > 0} {
  stop "$unplaced instances are not placed"
}

# Utilization of the core
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
figure core_um [format "%.2f x %.2f" $core_width $core_height]
figure core_aspect [format "%.3f" [expr {$core_width / $core_height}]]
figure cells $cells
figure cell_area_um2 [format "%.1f" $cell_area]
figure tap_area_um2 [format "%.1f" $tap_area]
figure macro_area_um2 [format "%.1f" $macro_area]
figure utilization_pct [format "%.2f" $utilization]

# Flavor mix
dict for {flavor count} $flavors {
  figure cells_$flavor [format "%d (%.2f%%)" $count [expr {100.0 * $count / $cells}]]
}
set slvt_share [expr {100.0 * [dict get $flavors SL] / $cells}]
figure slvt_share_pct [format "%.2f" $slvt_share]
if {$slvt_share > $slvt_limit} {
  stop [format "SLVT share %.2f%% is over the limit of %.0f%%" $slvt_share $slvt_limit]
}
puts [format "DESIGN FIGURES PASS: SLVT %.2f%% of cells, limit %.0f%%, utilization %.2f%%" \
  $slvt_share $slvt_limit $utilization]
exit 0
