# Global route congestion picture

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common.tcl
source $flow_dir/harq_rx/setup.tcl
set build_dir $::env(PICTURE_BUILD)
set out_dir $::env(PICTURE_OUT)
file mkdir $out_dir

# Show the global router's congestion map over the placement
read_db $build_dir/5_global.odb
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
# Route again at the stage's reserves, since the map is the router's own and is not kept in the database
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
save_image -width 1600 {*}$options -display_option {{Heat Maps/Routing Congestion} true} \
  $out_dir/harq_rx_global_route_congestion.png
puts "pictures: wrote $out_dir/harq_rx_global_route_congestion.png"
