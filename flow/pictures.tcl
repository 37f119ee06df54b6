source flow/common.tcl
set stage $::env(PICTURE_STAGE)
read_stage $stage

# The congestion heat map is filled only in a session that has the GUI,
# so the global route runs again here.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_iterations 30

set die [ord::get_die_area]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $die -width 900 $build/$stage.png
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $die -width 900 $build/$stage.congestion.png
exit
