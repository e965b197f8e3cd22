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

# Sort the M8 shapes to the strips they touch
foreach name {VDD VSS} {
  foreach rail $rails($name) {
    set near($name,$rail) {}
    set on($name,$rail) {}
  }
}
foreach name {VDD VSS} {
  set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
  foreach rect [dict values $shapes($name)] {
    lassign $rect x1 y1 x2 y2
    set first [lsearch -integer -sorted -bisect $rails($other) [expr {$y1 - $m8_space - $half_strip}]]
    foreach rail [lrange $rails($other) [expr {max($first, 0)}] end] {
      if {$rail - $half_strip - $m8_space >= $y2} {
        break
      }
      if {$rail + $half_strip + $m8_space > $y1} {
        lappend near($other,$rail) $rect
      }
    }
    set first [lsearch -integer -sorted -bisect $rails($name) [expr {$y1 - $half_strip}]]
    foreach rail [lrange $rails($name) [expr {max($first, 0)}] end] {
      if {$rail - $half_strip >= $y2} {
        break
      }
      if {$rail + $half_strip > $y1} {
        lappend on($name,$rail) $rect
      }
    }
  }
}

# Draw the strips and their V8 arrays
set strip_count 0
set bridge_count 0
set cut_count 0
set array_count 0
foreach name {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  foreach rail $rails($name) {
    set bottom [expr {$rail - $half_strip}]
    set top [expr {$rail + $half_strip}]

    # Merge the other net's shapes near the strip into obstacles
    set obstacles {}
    foreach rect [lsort -integer -index 0 $near($name,$rail)] {
      lassign $rect x1 y1 x2 y2
      if {[llength $obstacles] > 0 && $x1 - 2 * $m8_space < [lindex $obstacles end 2]} {
        lassign [lindex $obstacles end] ox1 oy1 ox2 oy2
        lset obstacles end [list $ox1 [expr {min($oy1, $y1)}] [expr {max($ox2, $x2)}] [expr {max($oy2, $y2)}]]
      } else {
        lappend obstacles $rect
      }
    }

    # Narrow the strip to bridges around each obstacle
    set x [$core xMin]
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      set left [expr {$x1 - $m8_space}]
      set right [expr {$x2 + $m8_space}]
      if {$left > $x} {
        odb::dbSBox_create $wire $m8 $x $bottom $left $top STRIPE
      }
      set from [expr {max($left, $x)}]
      set bridges 0
      if {$y1 - $m8_space - $bottom >= $m8_min_width} {
        odb::dbSBox_create $wire $m8 $from $bottom $right [expr {$y1 - $m8_space}] STRIPE
        incr bridges
      }
      if {$top - $y2 - $m8_space >= $m8_min_width} {
        odb::dbSBox_create $wire $m8 $from [expr {$y2 + $m8_space}] $right $top STRIPE
        incr bridges
      }
      if {$bridges == 0} {
        incr cut_count
      }
      set x [expr {max($x, $right)}]
      incr bridge_count
    }
    odb::dbSBox_create $wire $m8 $x $bottom [$core xMax] $top STRIPE
    incr strip_count

    # Tie the strip to each strap of its net that has no stack on this rail
    foreach strap $straps($name) {
      lassign $strap left right
      set taken 0
      foreach rect $on($name,$rail) {
        if {[lindex $rect 2] > $left && [lindex $rect 0] < $right} {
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
puts [format "pdn: %d M8 strips, narrowed at %d stacks of the other net and cut at %d, %d V8 arrays" \
  $strip_count $bridge_count $cut_count $array_count]
