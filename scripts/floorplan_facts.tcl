# Floorplan facts of a placed database

package require json::write

set odb_path $::env(FLOORPLAN_ODB)
set out_path $::env(FLOORPLAN_FACTS)
read_db $odb_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

proc box_json {box} {
  return [json::write array [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc string_array {values} {
  return [json::write array {*}[lmap value $values {json::write string $value}]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
          set input $term
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Die, core and rows
set facts [dict create]
dict set facts die [box_json [$block getDieArea]]
dict set facts core [box_json [$block getCoreArea]]
set rows {}
foreach row [$block getRows] {
  lappend rows [box_json [$row getBBox]]
}
dict set facts rows [json::write array {*}$rows]

# Recorded sizing
set recorded {}
foreach name {cell_area_um2 macro_area_um2 core_utilization} {
  set property [odb::dbDoubleProperty_find $block floorplan_$name]
  if {$property ne "NULL"} {
    lappend recorded $name [$property getValue]
  }
}
dict set facts recorded [json::write object {*}$recorded]

# Instances: macros in full, cells summed, taps listed by position
set macros {}
set taps {}
set cell_area 0.0
set cell_count 0
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend pins [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
        }
      }
    }
    set width [$master getWidth]
    set west [llength [lmap x $pins {if {$x < $width / 2} {set x} else continue}]]
    set east [expr {[llength $pins] - $west}]
    lappend macros [json::write object \
      name [json::write string [$inst getName]] \
      master [json::write string [$master getName]] \
      orient [json::write string [$inst getOrient]] \
      status [json::write string [$inst getPlacementStatus]] \
      box [box_json $box] \
      master_pins_west $west master_pins_east $east]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps [json::write array [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  lappend cells [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
dict set facts macros [json::write array {*}$macros]
dict set facts taps [json::write array {*}$taps]
dict set facts cell_area_um2 $cell_area
dict set facts cell_count $cell_count
dict set facts unplaced $unplaced
dict set facts cell_boxes [json::write array {*}[lmap value $cells {set value}]]

# Regions and their members
set regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {box_json $box}]
  set members 0
  set outside {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
            && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside [$inst getName]
      }
    }
  }
  lappend regions [json::write object \
    name [json::write string [$region getName]] \
    type [json::write string [$region getRegionType]] \
    boxes [json::write array {*}$boxes] \
    members $members \
    outside [string_array [lrange $outside 0 9]] \
    outside_count [llength $outside]]
}
dict set facts regions [json::write array {*}$regions]

# Ports with their pin shapes
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [json::write object layer [json::write string [[$box getTechLayer] getName]] box [box_json $box]]
    }
  }
  lappend ports [json::write object \
    name [json::write string [$bterm getName]] \
    signal [json::write string [$bterm getSigType]] \
    shapes [json::write array {*}$shapes]]
}
dict set facts ports [json::write array {*}$ports]

# Supply shapes by layer and kind
set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set key "[[$sbox getTechLayer] getName] [$sbox getWireShapeType]"
      dict incr supply $key
    }
  }
}
dict set facts supply [json::write object {*}[dict map {key count} $supply {set count}]]

# Routed signal wires by layer
set routed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach layer [[$net getWire] getLayers] {
    dict incr routed [$layer getName]
  }
}
dict set facts routed [json::write object {*}[dict map {key count} $routed {set count}]]

# Next stop of a scan chain behind a net, through buffers, inverters and lockup latches
proc chain_successor {net} {
  set queue [list $net]
  set seen {}
  set latches 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst] $latches]
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        return [list port [$port getName] $latches]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
          && [string match [regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} $::env(SCAN_LOCKUP_MASTER) {x*_ASAP7_75t_*}] $master]} {
        incr latches
        lappend queue [[$inst findITerm Q] getNet]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# Scan chains, traced from each scan_in port through SI and QN
set chains {}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set flops {}
  set clocks {}
  set ends ""
  set net [$bterm getNet]
  # Record the chain as runs of one clock, with a lockup latch as its own run
  set runs {}
  set run_clock ""
  set run_length 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [chain_successor $net] kind object latches
    for {set latch 0} {$latch < $latches} {incr latch} {
      if {$run_length > 0} {
        lappend runs [json::write string "$run_clock:$run_length"]
      }
      lappend runs [json::write string "lockup:1"]
      set run_clock ""
      set run_length 0
    }
    if {$kind ne "flop"} {
      if {$kind eq "port"} {
        set ends $object
      }
      break
    }
    lappend flops [$object getName]
    set clock [clock_port [$object findITerm CLK]]
    lappend clocks $clock
    if {$clock ne $run_clock && $run_length > 0} {
      lappend runs [json::write string "$run_clock:$run_length"]
      set run_length 0
    }
    set run_clock $clock
    incr run_length
    set net [[$object findITerm QN] getNet]
  }
  if {$run_length > 0} {
    lappend runs [json::write string "$run_clock:$run_length"]
  }
  incr chained [llength $flops]
  lappend chains [json::write object \
    index $index \
    ends [json::write string $ends] \
    length [llength $flops] \
    last [json::write string [lindex $flops end]] \
    runs [json::write array {*}$runs] \
    clocks [string_array [lsort -unique $clocks]]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
dict set facts chains [json::write array {*}$chains]
dict set facts scan_flops $scan_flops
dict set facts chained_flops $chained

set channel [open $out_path w]
puts $channel [json::write object {*}$facts]
close $channel
puts "floorplan facts: wrote $out_path"
