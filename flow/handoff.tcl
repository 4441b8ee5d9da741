#!/bin/sh
# usage: handoff.tcl ODB SPEF SDC OUT_DIR CORNER MODE VIEW...   (VIEW: lef, verilog, pins, sdc:NAME, timing, liberty) \
export HANDOFF_ARGS="$*"; exec openroad -exit -no_init -no_splash -threads 4 "$0"

proc fail {message} {
    puts stderr "handoff: $message"
    exit 1
}

set views [lassign [regexp -all -inline {\S+} $::env(HANDOFF_ARGS)] odb spef sdc out_dir corner mode]
if {![llength $views]} {
    fail "expected ODB SPEF SDC OUT_DIR CORNER MODE VIEW..."
}
foreach path [list $odb $spef $sdc] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "no file $path"
    }
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
foreach view $views {
    if {$view ni {lef verilog pins timing liberty} && ![regexp {^sdc:\w+$} $view]} {
        fail "unknown view $view"
    }
}

# The timing model reads its constraints without the input drivers, so it
# takes a session of its own.
if {"liberty" in $views && ("timing" in $views || [lsearch -glob $views sdc:*] >= 0)} {
    fail "the liberty view takes a session of its own"
}
file mkdir $out_dir

# LIBRARIES
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $corner_libraries]"
}
lassign [dict get $corner_libraries $corner] cells sram_corner
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]
foreach library $libraries {
    read_liberty $library
}
read_db $odb

# ABSTRACT AND NETLIST
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $out_dir/vdi.lef
}
if {"verilog" in $views} {
    write_verilog $out_dir/vdi.v
    write_verilog -include_pwr_gnd $out_dir/vdi_power.v
}

# PIN LIST
# Signal ports edge by edge, west to east or on the west edge south to
# north, then the supply straps. Pieces of a strap that share its width are
# joined into one line.
set edges {north south west east strap inside}

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc edge_of {x_min y_min x_max y_max die} {
    set south [expr {$y_min <= [$die yMin]}]
    set north [expr {$y_max >= [$die yMax]}]
    if {$south && $north} {
        return strap
    }
    if {$x_min <= [$die xMin]} {
        return west
    }
    if {$x_max >= [$die xMax]} {
        return east
    }
    if {$north} {
        return north
    }
    if {$south} {
        return south
    }
    return inside
}

if {"pins" in $views} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set key [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
                set span [list [$box yMin] [$box yMax]]
                if {[dict exists $shapes $key]} {
                    lassign [dict get $shapes $key] y_min y_max
                    set span [list [expr {min($y_min, [$box yMin])}] [expr {max($y_max, [$box yMax])}]]
                }
                dict set shapes $key $span
            }
        }
        if {![dict size $shapes]} {
            fail "port [$bterm getName] has no pin shape"
        }
        dict for {key span} $shapes {
            lassign $key layer x_min x_max
            lassign $span y_min y_max
            set edge [edge_of $x_min $y_min $x_max $y_max $die]
            set x [expr {($x_min + $x_max) / 2.0}]
            set y [expr {($y_min + $y_max) / 2.0}]
            lappend rows [list [lsearch $edges $edge] [expr {$edge in {west east} ? $y : $x}] \
                [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer [microns $x] [microns $y] \
                [microns [expr {$x_max - $x_min}]] [microns [expr {$y_max - $y_min}]]]
        }
    }
    set list [open $out_dir/vdi_pins.txt w]
    puts $list "# vdi ports of [file tail $odb], die [microns [$die dx]] x [microns [$die dy]] um, pin centers and sizes in um"
    puts $list [format "# %-14s %-9s %-6s %-10s %10s %10s %7s %7s" PORT DIRECTION EDGE LAYER X Y WIDTH HEIGHT]
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
        puts $list [format "%-16s %-9s %-6s %-10s %10s %10s %7s %7s" {*}[lrange $row 2 end]]
    }
    close $list
}

if {"timing" ni $views && "liberty" ni $views && [lsearch -glob $views sdc:*] < 0} {
    exit 0
}

# PARASITICS AND CONSTRAINTS
# As in sign-off, the SPEF goes in ahead of the SDC, so that the port
# delays are referred to the mean clock arrival with routed parasitics.
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode

# TIMING MODEL
# The input driving cell is left out of the constraints, because the model
# would count it into every arc and the integrator applies its own drivers.
if {"liberty" in $views} {
    set constraints [open $out_dir/model_$corner.sdc w]
    set source [open $sdc]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $constraints $line
        }
    }
    close $source
    close $constraints
    read_sdc $out_dir/model_$corner.sdc
    file delete $out_dir/model_$corner.sdc
    set model $out_dir/vdi_$corner.lib
    write_timing_model -library_name vdi_$corner $model
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {![regexp {cell\s*\(\s*"?vdi"?\s*\)} $text] || ![regexp {timing\s*\(} $text]} {
        fail "$model holds no timed cell vdi"
    }
    exit 0
}

read_sdc $sdc

# PLAIN CONSTRAINTS
foreach view $views {
    if {[regexp {^sdc:(\w+)$} $view -> name]} {
        write_sdc -no_timestamp $out_dir/$name.sdc
    }
}

if {"timing" ni $views} {
    exit 0
}

# TIMING REPORT
# Worst path to every endpoint, grouped by the capturing clock. The max
# side holds setup, recovery and the max delays, the min side hold and
# removal. Ends of a max delay without a clock are counted as unclocked.
proc endpoint_summary {side} {
    set groups {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [$end target_clk]
        set name [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}]
        dict lappend groups $name [expr {[$end slack] * 1e9}]
    }
    return $groups
}

# The two clocks have no common period, so each search warns of it again.
# Their crossings are bounded by max delays, so the warning is dropped.
suppress_message STA 1010

set report $out_dir/timing_${mode}_$corner.rpt
sta::redirect_file_begin $report
sta::report_line "vdi timing, mode $mode, corner $corner"
sta::report_line "database     $odb"
sta::report_line "parasitics   $spef"
sta::report_line "constraints  $sdc"
foreach library $libraries {
    sta::report_line "library      [file tail $library]"
}
sta::report_line ""

sta::report_line "SETUP AND HOLD"
sta::report_line [format "%-6s %-10s %10s %10s %11s %10s" check clock "WNS (ns)" "TNS (ns)" violations endpoints]
set endpoints 0
foreach {check side} {setup max hold min} {
    set groups [endpoint_summary $side]
    foreach clock [lsort [dict keys $groups]] {
        set slacks [dict get $groups $clock]
        set total 0.0
        set violations 0
        foreach slack $slacks {
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr violations
            }
        }
        sta::report_line [format "%-6s %-10s %10.3f %10.3f %11d %10d" $check $clock \
            [tcl::mathfunc::min {*}$slacks] $total $violations [llength $slacks]]
        incr endpoints [llength $slacks]
    }
}
sta::report_line ""

sta::report_line "WORST SETUP PATHS"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 3
sta::report_line "WORST HOLD PATHS"
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 3

sta::report_line "MAX SLEW AND CAPACITANCE"
sta::report_line "max slew violations: [sta::max_slew_violation_count]"
sta::report_line "max capacitance violations: [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators -digits 3
sta::report_line "worst:"
report_check_types -max_slew -max_capacitance -digits 3
sta::redirect_file_end

if {!$endpoints} {
    fail "no timed endpoint in mode $mode at corner $corner"
}
