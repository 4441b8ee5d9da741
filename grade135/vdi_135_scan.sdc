# THE 135 MHZ GRADE, MODE SHIFT
# The 50 MHz shift of the 120 MHz design, with the production stepping's
# 60 ps of hold uncertainty and 0.75 ns maximum transition, and the grade's
# 7 ns bound on crossings and resets.
set ::vdi_hold_uncertainty 0.06
set ::vdi_max_transition   0.75
set ::vdi_crossing_bound   7.0

# The flow reads a copy of this file from its results folder, and finds
# the project's flow folder in VDI_FLOW_DIR.
set base_sdc [file join [file dirname [info script]] .. flow vdi_scan.sdc]
if {![file exists $base_sdc] && [info exists ::env(VDI_FLOW_DIR)]} {
    set base_sdc [file join $::env(VDI_FLOW_DIR) vdi_scan.sdc]
}
source $base_sdc
