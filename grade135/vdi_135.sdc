# THE 135 MHZ GRADE, MODE FUNC
# The same constraints as the 120 MHz design, with the grade's figures from
# the specification's limits: a 7.407 ns core period, the pixel lanes' and
# output stream's share of it, the production stepping's 60 ps of hold
# uncertainty and 0.75 ns maximum transition, and crossings bounded at 7 ns,
# under one core period.
set ::vdi_core_period      7.407
set ::vdi_pixel_budget     2.94
set ::vdi_stream_budget    3.34
set ::vdi_hold_uncertainty 0.06
set ::vdi_max_transition   0.75
set ::vdi_crossing_bound   7.0

# The flow reads a copy of this file from its results folder, and finds
# the project's flow folder in VDI_FLOW_DIR.
set base_sdc [file join [file dirname [info script]] .. flow vdi.sdc]
if {![file exists $base_sdc] && [info exists ::env(VDI_FLOW_DIR)]} {
    set base_sdc [file join $::env(VDI_FLOW_DIR) vdi.sdc]
}
source $base_sdc
