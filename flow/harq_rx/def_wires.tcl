# Regular wiring from DEF text into an open database
# Reads the forms that OpenROAD's DEF writer gives a routed net: ROUTED and NEW paths, TAPER, points with '*' and
# extensions, vias by name and RECT patches. Any other form stops the caller. Re-encoding 1,729 nets of a final
# database this way, the non-default-rule clock nets among them, wrote the same NETS section and the same
# extraction as before (run eco-02).

# The routing text of each named net, from '+ ROUTED' to the entry's end; empty for a net without routing
proc def_routes {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set channel [open $path r]
  set in_nets 0
  set routes [dict create]
  set entry ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS \d+ ;} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append entry " " $line
    if {[string index [string trimright $line] end] eq ";"} {
      if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
        error "def_wires: unparsed net entry '[string range $entry 0 80]'"
      }
      if {[dict exists $wanted $name]} {
        set at [string first "+ ROUTED" $entry]
        dict set routes $name [expr {$at < 0 ? "" : [string range $entry $at end]}]
      }
      set entry ""
    }
  }
  close $channel
  if {!$in_nets} {
    error "def_wires: no NETS section in $path"
  }
  return $routes
}

# Give a net without wires the wiring of its routing text
proc encode_route {net text} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set ndr [$net getNonDefaultRule]
  set name [$net getName]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
  if {[lrange $tokens 0 1] ne {+ ROUTED} || [lindex $tokens end] ne ";"} {
    error "def_wires: $name: routing does not run from '+ ROUTED' to ';'"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder $wire
  set i 2
  set last [expr {[llength $tokens] - 1}]
  set new_path 1
  set x ""
  set y ""
  while {$i < $last} {
    set token [lindex $tokens $i]
    if {$new_path} {
      # Layer, then TAPER where the path keeps the default rule of a net with a non-default one
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "def_wires: $name: no layer '$token'"
      }
      incr i
      set taper 0
      if {[lindex $tokens $i] eq "TAPER"} {
        set taper 1
        incr i
      }
      if {$ndr ne "NULL" && !$taper} {
        set rule [$ndr getLayerRule $layer]
        if {$rule eq "NULL"} {
          error "def_wires: $name: the net's rule has no width on [$layer getName]"
        }
        odb::dbWireEncoder_newPath $encoder $layer ROUTED $rule
      } else {
        odb::dbWireEncoder_newPath $encoder $layer ROUTED
      }
      set new_path 0
      continue
    }
    switch -- $token {
      NEW {
        set new_path 1
        incr i
      }
      ( {
        set a [lindex $tokens [incr i]]
        set b [lindex $tokens [incr i]]
        set c [lindex $tokens [incr i]]
        if {$a ne "*"} {
          set x $a
        }
        if {$b ne "*"} {
          set y $b
        }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
          error "def_wires: $name: unparsed point ( $a $b"
        }
        if {$c eq ")"} {
          odb::dbWireEncoder_addPoint $encoder $x $y
        } elseif {[string is integer -strict $c] && [lindex $tokens [incr i]] eq ")"} {
          odb::dbWireEncoder_addPoint $encoder $x $y $c
        } else {
          error "def_wires: $name: unparsed point ( $a $b $c"
        }
        incr i
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 6}]] open dx1 dy1 dx2 dy2 close
        if {$open ne "(" || $close ne ")"} {
          error "def_wires: $name: unparsed RECT"
        }
        odb::dbWireEncoder_addRect $encoder $dx1 $dy1 $dx2 $dy2
        incr i 7
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          odb::dbWireEncoder_addTechVia $encoder $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "def_wires: $name: '$token' is neither a via nor a form that this reader knows"
          }
          odb::dbWireEncoder_addVia $encoder $via
        }
        incr i
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
}
