# LAYER ADJUSTMENTS
# Metal2 is kept clear to speed up detailed routing. Non-leaf clock nets
# stay on Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# REPAIR MARGIN
# Repair after global routing aims above zero setup slack, as at the tree.
set ::env(SETUP_SLACK_MARGIN) $::env(SIGNOFF_SETUP_MARGIN)

source [file join [file dirname [info script]] sram_diodes.tcl]
