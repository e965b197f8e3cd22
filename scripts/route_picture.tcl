# Global route congestion picture

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(PICTURE_BUILD)
set out_dir $::env(PICTURE_OUT)
file mkdir $out_dir

read_db $build_dir/5_global.odb
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
# Show the estimated congestion (RUDY) of the global-routed placement
# The router's own congestion map is not kept in the database, and a session that routes again does not fill the
# viewer's map without a window, so the router's figures are taken from its log instead.
# The viewer fills its maps on the first picture of a session, so the layout picture comes first
save_image -width 1600 {*}$options $out_dir/harq_rx_global_route.png
save_image -width 1600 {*}$options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $out_dir/harq_rx_global_route_congestion.png
puts "pictures: wrote $out_dir/harq_rx_global_route_congestion.png"
