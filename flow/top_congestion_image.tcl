# Picture of the top's routing congestion, from a short global route that may overflow
# IMAGE_DB names the database and IMAGE_OUT the picture. One pixel stands for one
# routing cell of 7.2 um, and only cells at full use or over it are coloured.
source flow/load.tcl
read_db $::env(IMAGE_DB)
set_routing_layers -signal $min_routing_layer-$top_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 3

set die [[ord::get_db_block] getDieArea]
gui::set_heatmap Routing DisplayMin 100
gui::set_heatmap Routing ShowMin 0
gui::set_heatmap Routing ShowLegend 0
gui::set_heatmap Routing rebuild
save_image -width [expr {round([$die dx] / 7200.0)}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(IMAGE_OUT)
