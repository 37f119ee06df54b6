source flow/common.tcl
read_stage 4_place
read_constraints
set_dont_use $layout_dont_use_cells
source flow/scan.tcl

source flow/meshlet_binner/clock.tcl
stitch_scan_chains_by_leaf
detailed_placement

# Port budgets count from the built tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10 -repair_tns 100
repair_hold $hold_margin_ps $setup_margin_ps
detailed_placement
check_placement -verbose
write_stage 5_cts

estimate_parasitics -placement
report_stage 5_cts
