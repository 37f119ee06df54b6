source flow/common.tcl
read_stage 5_cts
set_dont_use $layout_dont_use_cells

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/6_route.congestion.rpt -verbose

# The layer resistance and capacitance come from the extraction of a routed layout.
# Reading the constraints sets the kit's values again, so they follow every read.
# The constraints are read once the routes are estimated, so that the port budgets
# count from the mean arrival on these parasitics, as at sign-off on the extracted ones.
source $platform_dir/setRC.tcl
source flow/meshlet_binner/layer_rc.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
source flow/meshlet_binner/layer_rc.tcl
estimate_parasitics -global_routing

# Setup is repaired with the margin that detailed routing and the hold repair of the
# ECO stage take from it, so that the extracted layout keeps the goal's 10 ps.
set route_setup_margin_ps 20
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $route_setup_margin_ps -max_passes 10

# hold, with the margin of every hold repair, keeping the setup margin
repair_hold $hold_margin_ps $route_setup_margin_ps

# Power recovery moves SLVT cells to LVT, which has the same footprint, where every
# path through them keeps the setup margin and an allowance for the slower cells of
# the path. The slacks are read once before any move, and setup repair then takes
# back the few moves that a path needs. The resizer's own recovery took over half
# an hour here without finishing a pass.
set recovery_allowance_ps 50
set recovered {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set slack inf
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack >= $route_setup_margin_ps + $recovery_allowance_ps} {
    lappend recovered $cell
  }
}
foreach cell $recovered {
  replace_cell $cell [lindex [get_lib_cells */[regsub {_SL$} [get_property $cell ref_name] _L]] 0]
}
puts "recovery: [llength $recovered] cells moved from SLVT to LVT"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin_ps -max_passes 10

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/6_route.congestion.rpt
write_guides $build/6_route.guide
write_stage 6_global_route
estimate_parasitics -global_routing
report_stage 6_global_route
