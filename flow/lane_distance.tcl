#!/bin/sh
# usage: lane_distance.tcl ODB \
export LANE_DB="$1"; exec openroad -exit -no_init -no_splash "$0"

if {![info exists ::env(LANE_DB)] || ![file isfile $::env(LANE_DB)]} {
    puts "no database given"
    exit 1
}
read_db $::env(LANE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN EDGES
# An SRAM's pins lie on its bottom edge, which the south row's R0 keeps at
# the bottom and the north row's MX turns to the top.
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[(\d)\]\.} $name -> lane]} {
        dict set banks lane$lane $inst
    } elseif {[string match result_bank.* $name]} {
        dict set banks result $inst
    }
}
if {[dict size $banks] != 9} {
    puts "found [dict size $banks] SRAMs, expected 9"
    exit 1
}

proc edge_distance {inst x y} {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    return [expr {abs($y - $edge) + $dx}]
}

# REGISTERS BY UNIT
set distances [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[(\d)\]\.(geometry\.|update\.|copy_)} $name -> lane]} {
        set unit lane$lane
    } elseif {[string match combine.* $name]} {
        set unit result
    } else {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend distances $unit [expr {double([edge_distance [dict get $banks $unit] $x $y]) / $dbu}]
}

puts [format "%-7s %9s %9s %9s %9s %9s" unit registers mean median p90 max]
foreach unit {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7 result} {
    if {![dict exists $distances $unit]} {
        puts "no registers of $unit"
        exit 1
    }
    set values [lsort -real [dict get $distances $unit]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "%-7s %9d %9.0f %9.0f %9.0f %9.0f" $unit $count $mean [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {int(0.9 * $count)}]] [lindex $values end]]
}
