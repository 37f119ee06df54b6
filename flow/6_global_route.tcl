source flow/common.tcl
read_stage 5_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $layout_dont_use_cells

# global route and repair on its parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10
repair_hold
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/6_route.congestion.rpt
write_guides $build/6_route.guide
write_stage 6_global_route
estimate_parasitics -global_routing
report_stage 6_global_route
