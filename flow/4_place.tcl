source flow/common.tcl
source flow/scan.tcl
read_stage 3_pdn
read_constraints
set_dont_use $layout_dont_use_cells

# port buffers in place of synthesis buffers
remove_buffers
buffer_ports

# Timing-driven global placement. Nets with hundreds of loads (scan enable, register-file
# selects) are left to repair_design, since rebuffering them at every timing iteration
# takes most of the run.
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > $place_wide_net} {
    $net setDoNotTouch 1
    lappend wide_nets $net
  }
}
global_placement -timing_driven -density $place_density
foreach net $wide_nets {
  $net setDoNotTouch 0
}
source flow/meshlet_binner/eco.tcl
stitch_scan_chains
check_constraints

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [join $tie_low /]
repair_tie_fanout -separation 2 [join $tie_high /]
detailed_placement

# Setup repair on placed parasitics, as after any placement. Scan flops may now be
# resized, which the weak SDFHx1 clones of wide registers need.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_passes 10 -repair_tns 100
detailed_placement
check_placement -verbose
optimize_mirroring
write_stage 4_place

# reports at both corners
estimate_parasitics -placement
report_stage 4_place

# global-route estimate of congestion
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build/4_place.congestion.rpt -verbose
report_wire_length -global_route -summary
