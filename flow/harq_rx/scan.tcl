# Scan insertion of harq_rx

# Swap every plain flop for the scan flop of the same drive and flavor
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin of $master_name"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  step "scan: swapped $swapped flops"
  return $swapped
}

# Clock port of a flop, traced back through buffers, inverters and clock gates
proc scan_flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach term [[$iterm getInst] getITerms] {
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

# Share the chains among the domains so that the longest is shortest
proc scan_share {sizes chains} {
  set clocks [dict keys $sizes]
  set best {}
  set best_ratio Inf
  set shares [list {}]
  foreach clock $clocks {
    set grown {}
    foreach partial $shares {
      set used [tcl::mathop::+ 0 {*}[dict values $partial]]
      for {set count 1} {$used + $count <= $chains} {incr count} {
        lappend grown [dict merge $partial [dict create $clock $count]]
      }
    }
    set shares $grown
  }
  foreach share $shares {
    if {[tcl::mathop::+ {*}[dict values $share]] != $chains} {
      continue
    }
    set lengths {}
    dict for {clock count} $share {
      lappend lengths [expr {double([dict get $sizes $clock]) / $count}]
    }
    set ratio [expr {[tcl::mathfunc::max {*}$lengths] / [tcl::mathfunc::min {*}$lengths]}]
    if {$ratio < $best_ratio} {
      set best $share
      set best_ratio $ratio
    }
  }
  return $best
}

# Hold the step from a segment's clock to the next clock with a latch open while the segment's clock is low
# A link between two clocks that share an edge keeps only the hold uncertainty, whatever the skew between their pins.
# The latch passes the segment's last bit half a shift period later, so the step holds for skew up to that.
proc scan_lockup {index flop input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_lockup_master]
  if {$master eq "NULL"} {
    error "scan: no lockup latch $::scan_lockup_master"
  }
  set port [$block findBTerm [scan_flop_clock $flop]]
  set clock [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$clock eq "NULL"} {
    error "scan: no clock net for the lockup latch after [$flop getName]"
  }
  set latch [odb::dbInst_create $block $master "scan_lockup_$index"]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $input
  set output [odb::dbNet_create $block "scan_lockup_${index}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# Stitch the chains by location, each within one group of clocks
proc scan_stitch {chains balance groups sync_first sync_last} {
  set block [ord::get_db_block]
  set group_of {}
  set rank_of {}
  foreach group $groups {
    foreach clock $group {
      dict set group_of $clock [join $group +]
      dict set rank_of $clock [lsearch -exact $group $clock]
    }
  }

  # Group the scan flops by clock, a synchronizer's two stages as one unit
  set domains {}
  set sizes {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr scan_flops
    if {[string match $sync_last $name]} {
      continue
    }
    set unit [list $inst]
    if {[string match $sync_first $name]} {
      set partner [$block findInst [string map [list [string trim $sync_first *] [string trim $sync_last *]] $name]]
      if {$partner eq "NULL"} {
        error "scan: no second stage for $name"
      }
      lappend unit $partner
    }
    set clock [scan_flop_clock $inst]
    if {![dict exists $group_of $clock]} {
      error "scan: $name is clocked by '$clock', which no scan group holds"
    }
    dict lappend domains [dict get $group_of $clock] [list [dict get $rank_of $clock] $unit]
    dict incr sizes [dict get $group_of $clock] [llength $unit]
  }
  dict for {clock size} $sizes {
    step "scan: $size flops on $clock"
  }
  if {[tcl::mathop::+ {*}[dict values $sizes]] != $scan_flops} {
    error "scan: [expr {$scan_flops - [tcl::mathop::+ {*}[dict values $sizes]]}] second stages have no first stage"
  }

  set share [scan_share $sizes $chains]
  if {[dict size $share] == 0} {
    error "scan: [dict size $sizes] domains don't fit $chains chains"
  }

  # Cut each group into stripes, its clocks in the order listed and each west to east, and run through each
  # stripe south to north
  set plan {}
  dict for {clock units} $domains {
    set count [dict get $share $clock]
    set located [lmap entry $units {
      lassign $entry rank unit
      lassign [[lindex $unit 0] getLocation] x y
      list $x $y $unit $rank
    }]
    set located [lsort -integer -index 3 [lsort -integer -index 0 $located]]
    set size [dict get $sizes $clock]
    set part 0
    set filled 0
    set stripes [lrepeat $count {}]
    foreach entry $located {
      set unit [lindex $entry 2]
      if {$filled >= ($part + 1) * $size / double($count) && $part < $count - 1} {
        incr part
      }
      lset stripes $part [linsert [lindex $stripes $part] end $entry]
      incr filled [llength $unit]
    }
    # Keep the first clock's flops as one segment at the head of a shared chain, each clock south to north
    foreach stripe $stripes {
      set flops {}
      set segment 0
      foreach entry [lsort -integer -index 3 [lsort -integer -index 1 $stripe]] {
        lappend flops {*}[lindex $entry 2]
        if {[lindex $entry 3] == 0} {
          incr segment [llength [lindex $entry 2]]
        }
      }
      if {$segment == [llength $flops]} {
        set segment 0
      }
      lappend plan [list $clock $flops $segment]
    }
  }

  # Check the balance before touching the netlist
  set lengths [lmap entry $plan {llength [lindex $entry 1]}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  step "scan: [llength $plan] chains of $shortest to $longest flops"
  if {$longest > (1.0 + $balance) * $shortest} {
    puts "\[WARNING\] scan: chains differ by more than [expr {round($balance * 100)}]% ($shortest to $longest flops)"
  }

  # Number the chains west to east by their first flop
  set plan [lsort -integer -index 2 [lmap entry $plan {
    linsert $entry end [lindex [[lindex $entry 1 0] getLocation] 0]
  }]]

  # Wire each chain from scan_in through SI and QN to scan_out
  set index 0
  foreach entry $plan {
    lassign $entry clock flops segment
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__chain"]
        [$inst findITerm QN] connect $previous
      }
      incr position
      if {$position == $segment} {
        set previous [scan_lockup $index $inst $previous]
      }
    }

    # Replace the tie cell that held scan_out low
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      $scan_out disconnect
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous
    set lockup [expr {$segment > 0 ? ", a lockup latch after its first $segment" : ""}]
    step "scan: chain $index on $clock, [llength $flops] flops$lockup, ends on [[lindex $flops end] getName]"
    incr index
  }
}
