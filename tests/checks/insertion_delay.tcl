#!/bin/sh
# usage: insertion_delay.tcl ODB CORNER MODE SDC [PARASITICS] [LIMIT_NS] [LEAD_MIN_NS] [LEAD_MAX_NS] \
export CHECK_ARGS="$*"; exec openroad -exit -no_init -no_splash -threads 4 "$0"

set check insertion_delay
source [file join [file dirname [info script]] timing_setup.tcl]

set arguments [check_arguments \
    "ODB CORNER MODE SDC \[PARASITICS\] \[LIMIT_NS\] \[LEAD_MIN_NS\] \[LEAD_MAX_NS\]" 4 8]
lassign $arguments odb corner mode sdc parasitics limit lead_min lead_max
if {$parasitics eq ""} {
    set parasitics placement
}
if {$limit eq ""} {
    set limit 2.5
}
number $limit "the insertion delay limit"

# The default window, like the default limit, holds at the slow corner.
if {$lead_min eq ""} {
    set lead_min 0.2
}
if {$lead_max eq ""} {
    set lead_max 1.3
}
number $lead_min "the lowest SRAM clock lead"
number $lead_max "the highest SRAM clock lead"

load_design $odb $corner $mode $sdc $parasitics
require_clock_tree

# The limit applies to the tree itself, so the 5% derate of the SDC is
# taken off before the arrivals are read.
unset_timing_derate

proc arrival {pin} {
    return [number [get_property $pin arrival_max_rise] "arrival at [get_full_name $pin]"]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# LEAVES BY CLOCK
set worst 0.0
set worst_pin ""
set worst_clock ""
set register_means {}
foreach clock {clk_core clk_cmd} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set entry [list [arrival $pin] [get_full_name $pin]]
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend srams $entry
        } else {
            lappend registers $entry
        }
    }
    if {![llength $registers]} {
        fail "no register clock pins on $clock"
    }
    set registers [lsort -real -index 0 $registers]
    set register_mean [mean [lmap entry $registers {lindex $entry 0}]]
    dict set register_means $clock $register_mean
    set line [format "%-9s registers %5d  min %.3f  mean %.3f  max %.3f ns" $clock [llength $registers] \
        [lindex $registers 0 0] $register_mean [lindex $registers end 0]]
    set leaves [concat $registers $srams]
    if {[llength $srams]} {
        set srams [lsort -real -index 0 $srams]
        append line [format "   SRAM pins %2d  min %.3f  max %.3f ns" [llength $srams] \
            [lindex $srams 0 0] [lindex $srams end 0]]
    }
    puts $line
    set latest [lindex [lsort -real -index 0 $leaves] end]
    puts [format "%-9s latest leaf %.3f ns at %s" $clock {*}$latest]
    if {[lindex $latest 0] > $worst} {
        lassign $latest worst worst_pin
        set worst_clock $clock
    }
}

# SRAM CLOCK LEAD
# Each SRAM clock pin is compared with the mean of every clk_core register
# and with the mean of the registers that capture its A_DOUT, through
# buffers if repair put any in between. The lead over those registers must
# lie between lead_min and lead_max.
proc capture_leaves {inst} {
    set leaves {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[$load findITerm CLK] ne "NULL"} {
                lappend leaves [arrival [sta_pin [$load findITerm CLK]]]
            } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    return $leaves
}

set core_mean [dict get $register_means clk_core]
set srams 0
set outside {}
puts [format "%-36s %7s %7s %9s %7s %9s" SRAM A_CLK B_CLK "vs mean" capture "vs capture"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    set a_clock [arrival [sta_pin [$inst findITerm A_CLK]]]
    set b_clock [arrival [sta_pin [$inst findITerm B_CLK]]]
    set leaves [capture_leaves $inst]
    if {![llength $leaves]} {
        fail "no capture registers found behind [$inst getName]/A_DOUT"
    }
    set capture [mean $leaves]
    set name [string map {\\ {}} [$inst getName]]
    set lead [expr {$capture - $a_clock}]
    puts [format "%-36s %7.3f %7.3f %9.3f %7.3f %9.3f" $name $a_clock $b_clock \
        [expr {$core_mean - $a_clock}] $capture $lead]
    if {$lead < $lead_min || $lead > $lead_max} {
        lappend outside [format "%s %.3f ns" $name $lead]
    }
}
if {!$srams} {
    fail "no SRAMs in $odb"
}

# VERDICT
puts [format "worst insertion delay %.3f ns on %s, corner %s, limit %.3f ns" $worst $worst_clock $corner $limit]
puts [format "SRAM clock leads over their capture registers: %d of %d outside %.3f to %.3f ns" \
    [llength $outside] $srams $lead_min $lead_max]
if {$worst > $limit} {
    fail [format "insertion delay %.3f ns on %s at corner %s, over %.3f ns, at %s" $worst $worst_clock \
        $corner $limit $worst_pin]
}
if {[llength $outside]} {
    fail [format "SRAM clock lead outside %.3f to %.3f ns at corner %s: %s" $lead_min $lead_max $corner \
        [join $outside ", "]]
}
pass
