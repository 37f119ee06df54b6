source flow/common.tcl
set views $build/views
file mkdir $views
read_db $build/7_final.odb
set ::clock_tree_built 1

# One session a corner: with several corners loaded, a timing model takes the slow
# clock-to-output at the fast corner too.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set tag [dict get {slow SS fast FF} $::env(VIEW_CORNER)]
  foreach lib [corner_libs $tag] {
    read_liberty $lib
  }
  read_constraints
  read_spef $build/7_final.spef

  # The model counts no driver of the clock port into its arcs.
  set_drive 0 [all_inputs]
  write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $views/${design}_$::env(VIEW_CORNER).lib
  exit
}

read_corners
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set ::scan_enable_free 0
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $views/$design.$::env(VIEW_MODE).sdc
  exit
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v
file copy -force $build/7_final.spef $views/$design.spef
