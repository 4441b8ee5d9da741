# SCAN CHAINS
# Chains 0 to 11 shift on clk_core and chain 12 on clk_cmd. The flops are
# stitched in the order of their places after the first global placement,
# so that each core chain covers its own stretch of the strip.
set core_chains 12
set max_length 800

proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK A}} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

proc pin_of {inst name} {
    return [$inst findITerm $name]
}

# FLOPS BY CLOCK
# A synchronizer's first stage (a flop named meta) stays directly ahead of
# its second stage. Its output then feeds that one flop only, and no chain
# ends on it.
set block [ord::get_db_block]
set units [dict create clk_core {} clk_cmd {}]
set first_stages {}
foreach inst [$block getInsts] {
    if {[pin_of $inst SCD] eq "NULL"} continue
    if {[string match *meta* [$inst getName]]} {
        set loads {}
        foreach iterm [[[pin_of $inst Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            utl::error FLW 121 "Synchronizer stage [$inst getName] drives [llength $loads] flops."
        }
        dict set first_stages [lindex $loads 0] $inst
    }
}
foreach inst [$block getInsts] {
    if {[pin_of $inst SCD] eq "NULL"} continue
    if {[string match *meta* [$inst getName]]} continue
    set clock [clock_source [[pin_of $inst CLK] getNet]]
    if {![dict exists $units $clock]} {
        utl::error FLW 122 "Scan flop [$inst getName] is clocked from '$clock'."
    }
    set flops [list $inst]
    if {[dict exists $first_stages $inst]} {
        set flops [list [dict get $first_stages $inst] $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $flops]
}

# CHAIN ORDER
# Core flops are cut into equal stretches by x. Inside a stretch the chain
# runs in columns 20 um wide, up one column and down the next.
proc serpentine {units} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set column_width [expr {20 * $dbu}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {$x / $column_width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

set chains {}
set core_units [lsort -integer -index 0 [dict get $units clk_core]]
set core_flops 0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 2]]
}
set stretch {}
set taken 0
foreach unit $core_units {
    lappend stretch $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= double($core_flops) * ([llength $chains] + 1) / $core_chains} {
        lappend chains [serpentine $stretch]
        set stretch {}
    }
}
lappend chains [serpentine [dict get $units clk_cmd]]
if {[llength $chains] != $core_chains + 1} {
    utl::error FLW 123 "Built [llength $chains] scan chains instead of [expr {$core_chains + 1}]."
}

# STITCHING
# The RTL ties every scan output low. The tie is removed and the port joins
# the output of the chain's last flop; the port buffer comes later with the
# others.
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
    set flops {}
    foreach unit $chain {
        lappend flops {*}[lindex $unit 2]
    }
    if {[llength $flops] >= $max_length} {
        utl::error FLW 124 "Scan chain $index holds [llength $flops] flops."
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [pin_of $flop SCD] connect $previous
        [pin_of $flop SCE] connect $scan_enable
        set previous [[pin_of $flop Q] getNet]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        foreach pin [$tie getITerms] {
            if {[$pin isInputSignal]} {
                utl::error FLW 126 "Port scan_out\[$index\] is driven by [$tie getName], not by a tie."
            }
        }
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
    $port connect $previous

    utl::info FLW 125 "Scan chain $index: [llength $flops] flops from [[lindex $flops 0] getName]."
    incr index
}
