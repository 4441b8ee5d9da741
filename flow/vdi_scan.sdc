source /opt/signoff/sdc.tcl

# GRADE
# The 120 MHz design's figures. The 135 MHz grade's constraints set these
# variables first and then source this file.
foreach {name value} {vdi_hold_uncertainty 0.04 vdi_max_transition 1.0 vdi_crossing_bound 8.0} {
    if {![info exists ::$name]} { set ::$name $value }
}

# CLOCKS
create_clock -name clk_core -period 20.0 [get_ports clk_core]
create_clock -name clk_cmd -period 20.0 [get_ports clk_cmd]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_cmd]
set_clock_uncertainty -hold $::vdi_hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SHIFT MODE
# The tester holds both scan controls high: every flop shifts, every clock
# gate is open and the resets come straight from their pins.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $::vdi_max_transition [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORTS ON CLK_CORE
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {pix_valid pix_frame pix_line pix_count[*] out_ready scan_en scan_mode scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11]}]
set core_outputs [get_ports {out_valid out_data[*] out_first out_last scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11]}]
set_input_delay {*}$core_outside -max 8.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 8.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# PORTS ON CLK_CMD
set command_outside [at_mean_arrival clk_cmd]
set command_inputs [get_ports {cmd_valid cmd_data[*] scan_in[12]}]
set command_outputs [get_ports {cmd_ready scan_out[12]}]
set_input_delay {*}$command_outside -max 8.0 $command_inputs
set_input_delay {*}$command_outside -min 0.0 $command_inputs
set_output_delay {*}$command_outside -max 8.0 $command_outputs
set_output_delay {*}$command_outside -min 0.0 $command_outputs

# CLOCK CROSSINGS
# The tester runs both clocks at one frequency but with no stated phase, so
# the functional paths between them keep the bound of mode func.
set_max_delay $::vdi_crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cmd]
set_max_delay $::vdi_crossing_bound -ignore_clock_latency -from [get_clocks clk_cmd] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cmd]
set_false_path -hold -from [get_clocks clk_cmd] -to [get_clocks clk_core]

# ASYNCHRONOUS RESETS
# In shift the resets reach every flop straight from the pins, still
# asserted without a clock. The zero input delays give the bound its start.
set reset_ports [get_ports {rst_core_n rst_cmd_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cmd [get_ports rst_cmd_n]
set_max_delay $::vdi_crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The command reset also reaches cmd_ready through the reset bypass.
# cmd_ready carries nothing in shift, so that path is false.
set_false_path -from [get_ports rst_cmd_n] -to [get_ports cmd_ready]
