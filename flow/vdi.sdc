source /opt/signoff/sdc.tcl

# GRADE
# The 120 MHz design's figures. The 135 MHz grade's constraints set these
# variables first and then source this file.
foreach {name value} {vdi_core_period 8.333 vdi_pixel_budget 3.3 vdi_stream_budget 3.75
                      vdi_hold_uncertainty 0.04 vdi_max_transition 1.0 vdi_crossing_bound 8.0} {
    if {![info exists ::$name]} { set ::$name $value }
}

# CLOCKS
create_clock -name clk_core -period $::vdi_core_period [get_ports clk_core]
create_clock -name clk_cmd -period 25.0 [get_ports clk_cmd]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_cmd]
set_clock_uncertainty -hold $::vdi_hold_uncertainty [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN CONTROLS
if {[info exists ::SIGNOFF_MODE]} {
    # Sign-off holds both scan controls low in mode func.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # The flow leaves the scan controls free, so that shift paths and the
    # resets that scan_mode selects are timed and repaired with the rest.
    # scan_mode itself is static in every mode, so paths from it are false.
    set_false_path -from [get_ports scan_mode]
    # scan_en is static in both sign-off modes. Its own paths would be held
    # here to the core period and the command crossing bound, which the
    # tester's shift clock never asks for, so they are false.
    set_false_path -from [get_ports scan_en]
    # With scan_mode high the command reset reaches cmd_ready through the
    # reset bypass. cmd_ready carries nothing in scan, so that path is false.
    set_false_path -from [get_ports rst_cmd_n] -to [get_ports cmd_ready]
}

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $::vdi_max_transition [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PIXEL LANES
set core_outside [at_mean_arrival clk_core]
set pixel_inputs [get_ports {pix_valid pix_frame pix_line pix_count[*]}]
set_input_delay {*}$core_outside -max $::vdi_pixel_budget $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs

# OUTPUT STREAM
set stream_outputs [get_ports {out_valid out_data[*] out_first out_last}]
set_input_delay {*}$core_outside -max $::vdi_stream_budget [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_outside -max $::vdi_stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# COMMAND STREAM
set command_outside [at_mean_arrival clk_cmd]
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$command_outside -max 12.5 $command_inputs
set_input_delay {*}$command_outside -min 0.0 $command_inputs
set_output_delay {*}$command_outside -max 12.5 [get_ports cmd_ready]
set_output_delay {*}$command_outside -min 0.0 [get_ports cmd_ready]

# SCAN PORTS
# Chains 0 to 11 shift on clk_core and chain 12 on clk_cmd. Their ports get
# the shift budget of 40% of the period in this mode too.
set core_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $::vdi_core_period}] $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$core_outside -max [expr {0.4 * $::vdi_core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$command_outside -max [expr {0.4 * 25.0}] [get_ports {scan_in[12]}]
set_input_delay {*}$command_outside -min 0.0 [get_ports {scan_in[12]}]
set_output_delay {*}$command_outside -max [expr {0.4 * 25.0}] [get_ports {scan_out[12]}]
set_output_delay {*}$command_outside -min 0.0 [get_ports {scan_out[12]}]

# CLOCK CROSSINGS
# The command FIFO's Gray pointers and data and the reset handshakes are the
# only paths between the clocks, and each ends in a synchronizer or a
# qualified register. Their delay is bounded below one core period, and hold
# has no meaning between these asynchronous clocks.
set_max_delay $::vdi_crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cmd]
set_max_delay $::vdi_crossing_bound -ignore_clock_latency -from [get_clocks clk_cmd] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cmd]
set_false_path -hold -from [get_clocks clk_cmd] -to [get_clocks clk_core]

# ASYNCHRONOUS RESETS
# Both resets are asserted without a clock and released through their own
# synchronizers, so only their spread to the registers is bounded. The zero
# input delays give the bound its start.
set reset_ports [get_ports {rst_core_n rst_cmd_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_cmd [get_ports rst_cmd_n]
set_max_delay $::vdi_crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
