# Power grid of harq_rx

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, block pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lay the M9 straps in step with the bump columns
# pdngen takes the offset to a strap's middle. VDD and VSS alternate at half the pitch, so with the pitch at 2/7 of
# the 25 um between bump columns every bump lies over a strap of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset [expr {0.002 * round(fmod($bump_pitch / 2 - $core_left, $strap_pitch) / 0.002)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary -starts_with POWER

# Connect rails to M9 by via stacks under the straps
# Every stack has a single V5 cut, 12 ohm of its 35 at three cuts, so a fourth cut lowers the drop by only 0.4 mV
# and takes another 3% of the M3 to M7 tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# Connect macro rails to M9 the same way
# The macro grid has no halo. With the placement halo there, pdngen drops every stack within about 1 um of it, and
# the channels between the banks are left with no stack of one net.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
pdngen

# M8 strips over every row rail, from one side of the core to the other
# pdngen drops a stack wherever M8 lies over its landing, even of its own net, so the strips are drawn after it.
# A strip runs along a rail of its own net, takes in the stacks on that rail and passes over the macros. Around a
# stack of the other net it narrows to two bridges, and where it crosses a strap of its own net without a stack it
# gets a V8 array.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set core [$block getCoreArea]
set half_strip [expr {round($m8_strip_width * $dbu / 2)}]
set m8_space [expr {round(0.04 * $dbu)}]
set m8_min_width [expr {round(0.04 * $dbu)}]

# Collect rails, M8 shapes and straps
foreach name {VDD VSS} {
  set rails($name) {}
  set straps($name) {}
  set shapes($name) [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            if {[dict exists $shapes($name) "$x $y"]} {
              set rect [lmap a [dict get $shapes($name) "$x $y"] b $rect operator {min min max max} {
                expr {$operator eq "min" ? min($a, $b) : max($a, $b)}
              }]
            }
            dict set shapes($name) "$x $y" $rect
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        dict set shapes($name) "wire [$box getId]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] >= $dbu} {
        lappend rails($name) [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box getTechLayer] eq $m9} {
        lappend straps($name) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set rails($name) [lsort -integer -unique $rails($name)]
  set straps($name) [lsort -unique $straps($name)]
}

# Define the V8 arrays, one for each strap width
set cut_size [expr {round(0.04 * $dbu)}]
set cut_space [expr {round(0.097 * $dbu)}]
set cut_pitch [expr {$cut_size + $cut_space}]
set m9_enclosure [expr {round(0.02 * $dbu)}]
set cut_rows [expr {(2 * $half_strip - $cut_size) / $cut_pitch + 1}]
set strip_vias [dict create]
foreach name {VDD VSS} {
  foreach strap $straps($name) {
    set width [expr {[lindex $strap 1] - [lindex $strap 0]}]
    if {[dict exists $strip_vias $width]} {
      continue
    }
    set cut_columns [expr {($width - 2 * $m9_enclosure - $cut_size) / $cut_pitch + 1}]
    set via [odb::dbVia_create $block "strip_v8_${cut_columns}x${cut_rows}"]
    set span_x [expr {($cut_columns - 1) * $cut_pitch + $cut_size}]
    set span_y [expr {($cut_rows - 1) * $cut_pitch + $cut_size}]
    set x0 [expr {-$span_x / 2}]
    set y0 [expr {-$span_y / 2}]
    odb::dbBox_create $via $m8 $x0 $y0 [expr {$x0 + $span_x}] [expr {$y0 + $span_y}]
    odb::dbBox_create $via $m9 [expr {$x0 - $m9_enclosure}] [expr {$y0 - $m9_enclosure}] \
      [expr {$x0 + $span_x + $m9_enclosure}] [expr {$y0 + $span_y + $m9_enclosure}]
    for {set column 0} {$column < $cut_columns} {incr column} {
      for {set row 0} {$row < $cut_rows} {incr row} {
        set x [expr {$x0 + $column * $cut_pitch}]
        set y [expr {$y0 + $row * $cut_pitch}]
        odb::dbBox_create $via $v8 $x $y [expr {$x + $cut_size}] [expr {$y + $cut_size}]
      }
    }
    dict set strip_vias $width $via
  }
}

# Join every stack's M8 landing cleanly to the strips
# The deck's M8 rules that stock blocks keep: no edge under 0.04 um (M8.L.1), 0.04 um between long edges (M8.S.1),
# and a polygon with any edge of 0.06 to 0.12 um needs 0.06 or 0.08 um to all its neighbours (M8.S.4, M8.S.5). A strip
# is one polygon across the core with 0.04 um to the next, so every step in it must be 0.04 to 0.06 um or at least
# 0.12 um long. A macro's stacks stand on its own M4 rails, off the rows' pitch, and their two M8 landings differ by a
# few nanometres. Each stack whose landing is not inside a strip of its net therefore gets a rectangle: one that
# reaches into the nearest strip of its net, its step set to an allowed length, where it lies less than 0.04 um from
# that strip, and one round the landing alone otherwise. The other net's strips give way to these rectangles.
set end_space [expr {round(0.05 * $dbu)}]
set min_step [expr {round(0.04 * $dbu)}]
set max_short_step [expr {round(0.06 * $dbu)}]
set min_long_step [expr {round(0.12 * $dbu)}]
set min_piece [expr {round(0.3 * $dbu)}]

# An allowed step length no shorter than the one given
proc allowed_step {length} {
  global min_step max_short_step min_long_step
  if {$length < $min_step} {
    return $min_step
  } elseif {$length > $max_short_step && $length < $min_long_step} {
    return $min_long_step
  }
  return $length
}

set landing_count 0
set island_count 0
foreach name {VDD VSS} {
  set extra($name) {}
  set blocking($name) {}
}
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  foreach rect [dict values $shapes($name)] {
    lassign $rect x1 y1 x2 y2
    set centre [expr {($y1 + $y2) / 2}]
    set index [lsearch -integer -sorted -bisect $rails($name) $centre]
    set rail ""
    foreach candidate [lrange $rails($name) [expr {max($index, 0)}] [expr {$index + 1}]] {
      if {$rail eq "" || abs($candidate - $centre) < abs($rail - $centre)} {
        set rail $candidate
      }
    }
    set bottom [expr {$rail - $half_strip}]
    set top [expr {$rail + $half_strip}]
    if {$y1 >= $bottom && $y2 <= $top} {
      continue
    }
    if {$y1 >= $top + $m8_space || $y2 <= $bottom - $m8_space} {
      # Apart from its strips: a rectangle round the landing, which the other net's strip passes by
      lappend extra($name) $rect
      lappend blocking($other) $rect
      incr island_count
    } elseif {$centre > $rail} {
      set reach [expr {$top + [allowed_step [expr {$y2 - $top}]]}]
      lappend extra($name) [list $x1 $bottom $x2 $reach]
      lappend blocking($other) [list $x1 $top $x2 $reach]
      incr landing_count
    } else {
      set reach [expr {$bottom - [allowed_step [expr {$bottom - $y1}]]}]
      lappend extra($name) [list $x1 $reach $x2 $top]
      lappend blocking($other) [list $x1 $reach $x2 $bottom]
      incr landing_count
    }
  }
}

# Draw the strips, their rectangles and their V8 arrays
# Around a rectangle of the other net a strip narrows to a bridge on one or both sides, with its step set to an
# allowed length, or is cut where no bridge of 0.04 um is left. Obstacles closer than 0.3 um along the strip are
# passed as one, so that no short piece of strip stands between them.
set strip_count 0
set bridge_count 0
set cut_count 0
set array_count 0
set near_stack [expr {round(0.15 * $dbu)}]
foreach name {VDD VSS} {
  # The rectangles in reach of each strip, and the landings of the net over each strap, sorted by height
  foreach rail $rails($name) {
    set in_reach($rail) {}
  }
  foreach rect $blocking($name) {
    lassign $rect x1 y1 x2 y2
    set first [lsearch -integer -sorted -bisect $rails($name) [expr {$y1 - $m8_space - $half_strip}]]
    foreach rail [lrange $rails($name) [expr {max($first, 0)}] end] {
      if {$rail - $half_strip - $m8_space >= $y2} {
        break
      }
      if {$rail + $half_strip + $m8_space > $y1} {
        lappend in_reach($rail) $rect
      }
    }
  }
  foreach strap $straps($name) {
    lassign $strap left right
    set landings($strap) [lsort -integer -index 1 [lmap rect [dict values $shapes($name)] {
      if {[lindex $rect 2] > $left && [lindex $rect 0] < $right} { set rect } else continue
    }]]
    set landing_bottoms($strap) [lmap rect $landings($strap) {lindex $rect 1}]
  }

  set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  foreach rect $extra($name) {
    odb::dbSBox_create $wire $m8 {*}$rect STRIPE
  }
  foreach rail $rails($name) {
    set bottom [expr {$rail - $half_strip}]
    set top [expr {$rail + $half_strip}]

    # Merge the other net's rectangles near the strip into obstacles
    set obstacles {}
    foreach rect [lsort -integer -index 0 $in_reach($rail)] {
      lassign $rect x1 y1 x2 y2
      if {[llength $obstacles] > 0 && $x1 - 2 * $end_space - [lindex $obstacles end 2] < $min_piece} {
        lassign [lindex $obstacles end] ox1 oy1 ox2 oy2
        lset obstacles end [list $ox1 [expr {min($oy1, $y1)}] [expr {max($ox2, $x2)}] [expr {max($oy2, $y2)}]]
      } else {
        lappend obstacles $rect
      }
    }

    # Pass each obstacle by the bridges that fit
    set x [$core xMin]
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      set left [expr {$x1 - $end_space}]
      set right [expr {$x2 + $end_space}]
      if {$left > $x} {
        odb::dbSBox_create $wire $m8 $x $bottom $left $top STRIPE
      }
      set from [expr {max($left, $x)}]
      set low_top [expr {$y1 - $m8_space}]
      set high_bottom [expr {$y2 + $m8_space}]
      if {$low_top - $bottom >= $m8_min_width && $top - $high_bottom >= $m8_min_width} {
        set bridges [list [list $bottom $low_top] [list $high_bottom $top]]
      } else {
        set bridges {}
        # One bridge on the side with more room, its step no shorter than the space asks
        if {$top - $high_bottom >= $low_top - $bottom} {
          set high_bottom [expr {$bottom + [allowed_step [expr {$high_bottom - $bottom}]]}]
          if {$top - $high_bottom >= $m8_min_width} {
            set bridges [list [list $high_bottom $top]]
          }
        } else {
          set low_top [expr {$top - [allowed_step [expr {$top - $low_top}]]}]
          if {$low_top - $bottom >= $m8_min_width} {
            set bridges [list [list $bottom $low_top]]
          }
        }
      }
      foreach bridge $bridges {
        odb::dbSBox_create $wire $m8 $from [lindex $bridge 0] $right [lindex $bridge 1] STRIPE
      }
      if {[llength $bridges] == 0} {
        incr cut_count
      }
      set x [expr {max($x, $right)}]
      incr bridge_count
    }
    odb::dbSBox_create $wire $m8 $x $bottom [$core xMax] $top STRIPE
    incr strip_count

    # Tie the strip to each strap of its net where no stack of that net stands near the rail
    # A V8 array closer than the cut spacing (0.057 um) to a stack's V8 breaks V8.S.1-2. A landing that reaches
    # within 0.15 um of the rail is joined to the strip and ties it to the strap itself, so the array is left out there;
    # a landing further off lies at least 0.061 um from the array's cuts.
    foreach strap $straps($name) {
      lassign $strap left right
      set taken 0
      set first [lsearch -integer -sorted -bisect $landing_bottoms($strap) [expr {$rail - $near_stack - $dbu}]]
      foreach rect [lrange $landings($strap) [expr {max($first, 0)}] end] {
        lassign $rect x1 y1 x2 y2
        if {$y1 >= $rail + $near_stack} {
          break
        }
        if {$y2 > $rail - $near_stack} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        set via [dict get $strip_vias [expr {$right - $left}]]
        odb::dbSBox_create $wire $via [expr {($left + $right) / 2}] $rail STRIPE
        incr array_count
      }
    }
  }
}
puts [format "pdn: %d M8 strips, %d landings joined and %d apart, %d obstacles passed, %d of them by a cut, %d V8 arrays" \
  $strip_count $landing_count $island_count $bridge_count $cut_count $array_count]
