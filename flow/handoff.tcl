#!/bin/sh
# usage: handoff.tcl ODB SPEF SDC OUT_DIR VIEW   (VIEW: lef, verilog, sdc:NAME, or the corner of a Liberty view) \
export HANDOFF_ARGS="$*"; exec openroad -exit -no_init -no_splash -threads 4 "$0"

lassign $::env(HANDOFF_ARGS) odb spef sdc out_dir view
foreach path [list $odb $spef $sdc] {
    if {![file isfile $path]} {
        puts stderr "handoff: no file $path"
        exit 1
    }
}
file mkdir $out_dir

# LIBRARIES
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner [expr {[dict exists $corner_libraries $view] ? $view : "slow"}]
lassign [dict get $corner_libraries $corner] cells sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_db $odb

# ABSTRACT AND NETLIST
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/vdi.lef
    exit 0
}
if {$view eq "verilog"} {
    write_verilog $out_dir/vdi.v
    write_verilog -include_pwr_gnd $out_dir/vdi_power.v
    exit 0
}

# CONSTRAINTS
# Written out as plain SDC, as sign-off reads them for its mode, so that
# they need none of the project's helper scripts.
set ::clock_tree_built 1
set ::SIGNOFF_MODE handoff
if {[regexp {^sdc:(\w+)$} $view -> name]} {
    read_sdc $sdc
    write_sdc -no_timestamp $out_dir/$name.sdc
    exit 0
}
if {![dict exists $corner_libraries $view]} {
    puts stderr "handoff: unknown view $view"
    exit 1
}

# TIMING MODEL
# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output. The input driving cell is left out of the
# constraints, because the model would count it into every arc and the
# integrator applies its own drivers.
set constraints [open $out_dir/model_$view.sdc w]
set source [open $sdc]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $out_dir/model_$view.sdc
read_spef $spef
write_timing_model -library_name vdi_$view $out_dir/vdi_$view.lib
file delete $out_dir/model_$view.sdc
