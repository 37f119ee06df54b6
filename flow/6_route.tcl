source flow/common.tcl
read_stage 6_global_route
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads

# Detailed route on the layers set above, signals on M2 to M7. The iterations are
# capped so that a route that does not converge still leaves a database, whose
# remaining violations the router's report lists.
detailed_route -output_drc $build/6_route.drc.rpt -droute_end_iter $route_iterations -verbose 1
write_stage 6_route
