source flow/common.tcl
read_stage 6_route

# The database is written before extraction, which drops the router's patches.
write_stage 6_eco

proc read_extraction {name} {
  global build platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
}

# extracted timing of the routed database
# The constraints are read after the parasitics, so that the port budgets count
# from the same clock arrivals as at sign-off.
define_process_corner -ext_model_index 0 X
read_extraction 6_eco
set ::clock_tree_built 1
read_constraints
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -violators -scenes slow

set file [open $build/6_eco.rpt w]
foreach corner {slow fast} {
  puts $file [format "%s setup worst slack %.1f ps, hold worst slack %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
tee -quiet -variable log {report_check_types -max_slew -violators -scenes slow}
puts $file "slow max slew violations [regexp -all {VIOLATED} $log]"
close $file

# No repair is made here yet. Cells added to the routed database need an incremental
# route, and after global_route -end_incremental the router takes every net again on
# top of the existing wiring (815,514 violations at 30% of its first pass in run 13).
