source flow/common.tcl
source flow/scan.tcl

read_kit
read_verilog $build/1_synth.v
link_design $design

source flow/meshlet_binner/floorplan.tcl

swap_scan_flops
report_design_area
write_stage 2_floorplan
