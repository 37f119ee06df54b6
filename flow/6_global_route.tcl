source flow/common.tcl
read_stage 5_cts
set_dont_use $layout_dont_use_cells

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/6_route.congestion.rpt -verbose

# The constraints are read once the routes are known, so that the port budgets count
# from the mean arrival on these parasitics, as at sign-off on the extracted ones.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

# repair on global-route parasitics
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10

# Inputs are repaired against a minimum input delay below the budget's, which gives
# their paths the larger margin. The budget is restored for the reports.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min [expr {$route_hold_margin_ps - $input_hold_margin_ps}] $inputs
repair_hold $route_hold_margin_ps
set_input_delay {*}$outside -min 0 $inputs

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/6_route.congestion.rpt
write_guides $build/6_route.guide
write_stage 6_global_route
estimate_parasitics -global_routing
report_stage 6_global_route
