# Final layout, clock tree and global route pictures

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(PICTURE_BUILD)
set out_dir $::env(PICTURE_OUT)
file mkdir $out_dir

# Hide rails, straps and cell names
set hidden {}
foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Misc/Instances/Names false}

read_db $build_dir/6_final.odb

# The final routed layout without the supply layers, as the route stage draws its own
set supply_hidden {}
foreach layer {M8 M9 V7 V8} {
  lappend supply_hidden -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$supply_hidden -display_option {Misc/Instances/Names false} $out_dir/harq_rx_final.png
puts "pictures: wrote $out_dir/harq_rx_final.png"

# Keep only the clock nets' wires of the final database, in this session alone
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr count
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "pictures: $count clock nets"
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 2400 {*}$hidden $out_dir/harq_rx_clock_tree.png
puts "pictures: wrote $out_dir/harq_rx_clock_tree.png"
