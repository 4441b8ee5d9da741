#!/bin/sh
# usage: sram_hold.tcl ODB CORNER MODE SDC [PARASITICS] \
export CHECK_ARGS="$*"; exec openroad -exit -no_init -no_splash -threads 4 "$0"

set check sram_hold
source [file join [file dirname [info script]] timing_setup.tcl]

set arguments [check_arguments "ODB CORNER MODE SDC \[PARASITICS\]" 4 5]
lassign $arguments odb corner mode sdc parasitics
if {$parasitics eq ""} {
    set parasitics placement
}
load_design $odb $corner $mode $sdc $parasitics
require_clock_tree

# SRAM INPUTS
# Inputs tied off by a tie cell carry no path. Any other input without a
# hold slack is unconstrained and fails the check.
set slacks {}
set tied 0
set unconstrained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ni {NULL ""} && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            incr tied
            continue
        }
        set pin [sta_pin $iterm]
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend unconstrained [get_full_name $pin]
            continue
        }
        lappend slacks [list $slack [get_full_name $pin]]
    }
}
puts "SRAM inputs: [llength $slacks] timed, $tied tied off, [llength $unconstrained] unconstrained"
foreach name [lrange $unconstrained 0 9] {
    puts "  unconstrained $name"
}
if {![llength $slacks]} {
    fail "no SRAM input with a hold slack in $odb"
}

# WORST BY PIN
set groups {}
foreach entry $slacks {
    regexp {/([A-Z_]+)} [lindex $entry 1] -> base
    dict lappend groups $base [lindex $entry 0]
}
foreach base [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $base]]
    puts [format "%-8s %4d pins  worst %7.3f ns" $base [llength $values] [lindex $values 0]]
}

# HISTOGRAM
# Bins of 50 ps from the worst slack up to 1 ns, the rest in one bin.
set bin 0.05
set ceiling 1.0
set slacks [lsort -real -index 0 $slacks]
set counts {}
foreach entry $slacks {
    set slack [lindex $entry 0]
    set index [expr {$slack >= $ceiling ? "top" : int(floor($slack / $bin))}]
    dict incr counts $index
}
puts "hold slack at the SRAM inputs, corner $corner, mode $mode:"
set first [expr {int(floor([lindex $slacks 0 0] / $bin))}]
set last [expr {int(floor(($ceiling - 1e-9) / $bin))}]
for {set index $first} {$index <= $last} {incr index} {
    set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
    puts [format "  %7.3f to %7.3f ns %5d %s" [expr {$index * $bin}] [expr {($index + 1) * $bin}] \
        $count [string repeat # [expr {($count + 4) / 5}]]]
}
set count [expr {[dict exists $counts top] ? [dict get $counts top] : 0}]
puts [format "  %7.3f ns and over   %5d" $ceiling $count]

# WORST TEN
foreach entry [lrange $slacks 0 9] {
    puts [format "  %7.3f ns  %s" {*}$entry]
}

# VERDICT
set below_margin 0
set negative 0
foreach entry $slacks {
    if {[lindex $entry 0] < 0.02} {
        incr below_margin
    }
    if {[lindex $entry 0] < 0.0} {
        incr negative
    }
}
puts [format "worst %.3f ns, %d below 20 ps, %d below 0, corner %s, mode %s" [lindex $slacks 0 0] \
    $below_margin $negative $corner $mode]
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] SRAM inputs have no hold check at corner $corner"
}
if {$negative} {
    fail [format "%d SRAM inputs with negative hold slack at corner %s, worst %.3f ns at %s" \
        $negative $corner {*}[lindex $slacks 0]]
}
pass
