source [file join [file dirname [info script]] .. flow vdi.sdc]

# PRODUCTION STEPPING
# The hold margin follows the chip's jitter review, and the faster edges
# the reliability review's limit against hot-carrier aging.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.75 [current_design]
