source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Functional mode and scan capture run with scan_en low. The layout flow sets
# scan_enable_free instead, so that the shift paths from SI get hold repair too.
# scan_en then changes only between modes, at least one shift period apart, so
# its paths get ten cycles.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# record stream, west
set_input_delay {*}$outside -max 450 [get_ports {record_valid record_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {record_valid record_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports record_ready]
set_output_delay {*}$outside -min 0 [get_ports record_ready]

# survivor stream, west
set_output_delay {*}$outside -max 450 [get_ports {survivor_valid survivor_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {survivor_valid survivor_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports survivor_ready]
set_input_delay {*}$outside -min 0 [get_ports survivor_ready]

# payload stream, north
set_input_delay {*}$outside -max 650 [get_ports {payload_valid payload_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {payload_valid payload_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports payload_ready]
set_output_delay {*}$outside -min 0 [get_ports payload_ready]

# replay stream, east
set_output_delay {*}$outside -max 500 [get_ports {replay_valid replay_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {replay_valid replay_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports replay_ready]
set_input_delay {*}$outside -min 0 [get_ports replay_ready]

# reset, status and test
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {error_flags[*] scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {error_flags[*] scan_out[*]}]
