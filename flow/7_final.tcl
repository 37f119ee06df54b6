source flow/common.tcl
read_stage 6_eco_vt

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage 7_final
write_verilog $build/7_final.v
write_def $build/7_final.def

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef -corner slow $build/7_final.spef
read_spef -corner fast $build/7_final.spef

# The constraints follow the parasitics, so that the port budgets count from the
# extracted clock arrivals, as at sign-off.
set ::clock_tree_built 1
read_constraints
report_stage 7_final
save_picture $build/7_final.png {Nets/Power false} {Nets/Ground false}
