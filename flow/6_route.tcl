source flow/common.tcl
read_stage 5_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# global route and repair on its parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/6_route.congestion.rpt

# detailed route on the layers set above, signals on M2 to M7
detailed_route -output_drc $build/6_route.drc.rpt -droute_end_iter 64 -verbose 1
write_stage 6_route
