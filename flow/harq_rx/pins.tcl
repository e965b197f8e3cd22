# Pin placement of harq_rx

lassign [ord::get_die_area] die_left die_bottom die_right die_top

# MAC lanes west, lane 0 to the south, rx_fclk between lanes 1 and 2
set lane_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
  set ports {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend ports "rx_data\[$bit\]"
  }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
    lappend ports "rx_side\[$bit\]"
  }
  lappend lane_ports $ports
}
set west_ports [concat [lindex $lane_ports 0] [lindex $lane_ports 1] {rx_rst_n rx_fclk} \
  [lindex $lane_ports 2] [lindex $lane_ports 3]]
set pitch 0.864
set start [expr {($die_bottom + $die_top - $pitch * [llength $west_ports]) / 2}]
place_port_row $west_ports west $pin_layer_horizontal $start $pitch

# Egress and NACK east
set east_ports [concat [ports_matching m_axis_*] [ports_matching nack_*]]
set pitch 0.576
set start [expr {($die_bottom + $die_top - $pitch * [llength $east_ports]) / 2}]
place_port_row $east_ports east $pin_layer_horizontal $start $pitch

# Feedthrough straight over the two middle banks, each bit's ft_in and ft_out at one x
set middle {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend middle [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set middle [lrange [lsort -integer -index 0 $middle] 3 4]
set feedthrough_bits [llength [ports_matching ft_in*]]
set half [expr {$feedthrough_bits / 2}]
set inset 0.432
set part 0
foreach span $middle {
  lassign [lmap value $span {expr {double($value) / $dbu}}] left right
  set pitch [expr {($right - $left - 2 * $inset) / $half}]
  set start [expr {$left + $inset + $pitch / 2}]
  set bits {}
  for {set bit [expr {$part * $half}]} {$bit < ($part + 1) * $half} {incr bit} {
    lappend bits $bit
  }
  place_port_row [lmap bit $bits {set _ "ft_in\[$bit\]"}] south $pin_layer_vertical $start $pitch
  place_port_row [lmap bit $bits {set _ "ft_out\[$bit\]"}] north $pin_layer_vertical $start $pitch
  incr part
}

# Clocks and core resets at the middle of the north edge, between the middle banks
set gap_left [expr {double([lindex $middle 0 1]) / $dbu}]
set gap_right [expr {double([lindex $middle 1 0]) / $dbu}]
set clock_ports {core_rst_n core_clk ctrl_clk ctrl_rst_n}
set pitch [expr {($gap_right - $gap_left) / ([llength $clock_ports] + 1)}]
place_port_row $clock_ports north [lindex $pin_layer_vertical 0] [expr {$gap_left + $pitch}] $pitch

# Register bus north, over the west part
set pitch 0.576
place_port_row [ports_matching s_axil_*] north $pin_layer_vertical [expr {$core_left + 4.32}] $pitch

# Scan ports south, spread beside the feedthrough
set feedthrough_left [expr {double([lindex $middle 0 0]) / $dbu}]
set scan_ports [list scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch [expr {($feedthrough_left - $core_left - 8.64) / [llength $scan_ports]}]
place_port_row $scan_ports south $pin_layer_vertical [expr {$core_left + 4.32}] $pitch

# Every port must be placed
foreach bterm [$block getBTerms] {
  if {![string match *PLACED* [[lindex [$bterm getBPins] 0] getPlacementStatus]] && [$bterm getSigType] eq "SIGNAL"} {
    error "pins: [$bterm getName] is not placed"
  }
}
