#!/bin/sh
# usage: clock_slew.tcl ODB CORNER MODE SDC [PARASITICS] [LIMIT_NS] \
export CHECK_ARGS="$*"; exec openroad -exit -no_init -no_splash -threads 4 "$0"

set check clock_slew
source [file join [file dirname [info script]] timing_setup.tcl]

set arguments [check_arguments "ODB CORNER MODE SDC \[PARASITICS\] \[LIMIT_NS\]" 4 6]
lassign $arguments odb corner mode sdc parasitics limit
if {$parasitics eq ""} {
    set parasitics placement
}
if {$limit eq ""} {
    set limit 0.5
}
number $limit "the slew limit"
load_design $odb $corner $mode $sdc $parasitics

# CLOCK PINS
set block [ord::get_db_block]
set networks [require_clock_tree]
set slews {}
set reached {}
dict for {port nets} $networks {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [sta_pin $iterm]
            set name [get_full_name $pin]
            set slew [number [get_property $pin slew_max] "slew at $name"]
            lappend slews [list $slew $name [[[$iterm getInst] getMaster] getName] [pin_kind $iterm] $port]
            dict set reached $iterm 1
        }
    }
}

# Every register and SRAM clock pin must lie on the network found above.
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set clock_pins {A_CLK B_CLK}
    } elseif {[$master isSequential] && [$master findMTerm CLK] ne "NULL"} {
        set clock_pins {CLK}
    } else {
        continue
    }
    foreach name $clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && ![dict exists $reached $iterm]} {
            puts "not on a clock network: [$inst getName]/$name"
            incr missing
        }
    }
}
if {$missing} {
    fail "$missing register or SRAM clock pins are not reached from a clock port"
}

# SUMMARY BY KIND
set groups {}
foreach entry $slews {
    lassign $entry slew name cell kind port
    dict lappend groups "$port $kind" $entry
}
foreach key [lsort [dict keys $groups]] {
    set group [lsort -real -decreasing -index 0 [dict get $groups $key]]
    lassign [lindex $group 0] slew name
    puts [format "%-9s %-8s %6d pins  worst %.3f ns at %s" {*}$key [llength $group] $slew $name]
}

# WORST TEN
set slews [lsort -real -decreasing -index 0 $slews]
puts "worst clock pin slews, corner $corner, mode $mode:"
foreach entry [lrange $slews 0 9] {
    lassign $entry slew name cell kind port
    puts [format "  %.3f ns  %-8s %-60s %s" $slew $kind $name $cell]
}

# VERDICT
set over 0
foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
        incr over
    }
}
puts [format "%d of %d clock pins over %.3f ns, corner %s, mode %s" $over [llength $slews] $limit $corner $mode]
if {$over} {
    lassign [lindex $slews 0] slew name
    fail [format "%d clock pins over %.3f ns at corner %s, mode %s, worst %.3f ns at %s" \
        $over $limit $corner $mode $slew $name]
}
pass
