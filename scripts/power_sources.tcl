# Supply feed points of harq_rx

# Prints the [power] sources for signoff/harq_rx.toml from the grid of a database (POWER_DB). The block is fed
# from bumps on a 50 um pitch for each rail, VDD and VSS set checkerwise 25 um apart. A bump's pad is 16 um wide, so
# it reaches every M9 strap of its net whose middle lies within 8 um of the bump's middle, and each such strap gets
# one feed point at the bump's height.
set bump_pitch 50.0
set pad_half_width 8.0
set layer M9

if {![info exists ::env(POWER_DB)] || ![file exists $::env(POWER_DB)]} {
  puts stderr "power_sources: set POWER_DB to a database with the power grid"
  exit 1
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Collect the middles of each net's full-height straps
proc strap_middles {block name layer dbu die_height} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "power_sources: no net $name"
    exit 1
  }
  set middles {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box yMax] - [$box yMin] < 0.9 * $die_height * $dbu} {
        continue
      }
      lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $middles]
}

# Place the bumps and feed the straps under each
set total 0
foreach {name x_start y_start} [list VDD [expr {$bump_pitch / 2}] [expr {$bump_pitch / 2}] \
    VSS $bump_pitch $bump_pitch] {
  set middles [strap_middles $block $name $layer $dbu $die_height]
  if {[llength $middles] == 0} {
    puts stderr "power_sources: $name has no full-height $layer strap"
    exit 1
  }
  set points {}
  for {set y $y_start} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $x_start} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      set fed 0
      foreach middle $middles {
        if {abs($middle - $x) <= $pad_half_width} {
          lappend points [format {["%s", %.3f, %.3f]} $layer $middle $y]
          incr fed
        }
      }
      if {$fed == 0} {
        puts stderr [format "power_sources: the %s bump at %.1f, %.1f reaches no strap" $name $x $y]
        exit 1
      }
    }
  }
  incr total [llength $points]
  puts "sources.$name = \[[join $points {, }]\]"
}
puts stderr "power_sources: $total feed points"
