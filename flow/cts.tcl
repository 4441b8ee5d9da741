# CONSTRAINTS WITH THE TREE
# SDC_FILE is unset at this stage, so the SDC comes in under CLOCK_SDC.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# CLOCK FANOUT
# The tree builder leaves the clk_cmd root driving all of its leaf buffers.
# Every clock net over the fanout limit of 8 gets one more level of
# buffers, each driving up to 8 of its loads in order of x.
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $split_master "clock_split_buffer_$split"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clock_split_$split"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
        }
        incr split
    }
    utl::info FLW 164 "Clock net [$net getName] split over $groups buffers."
}

# TAPS ON THE UNGATED TREE
# Every buffer reached from clk_core through buffers alone can feed an
# SRAM. Clock gates end the search, so that no SRAM is ever gated.
set ::taps [list [list [$block findNet clk_core] 0.0 0 0]]
set pending [list [$block findNet clk_core]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend ::taps [list $output [pin_arrival "[$inst getName]/X"] $x $y]
        lappend pending $output
    }
}
utl::info FLW 162 "[llength $::taps] taps on the ungated clk_core tree."

# SRAM CLOCK BUFFERS
# Each SRAM gets its own buffer on both clock pins, placed in the channel in
# front of them. Its tap is the tree net within 800 um whose arrival, plus
# the wire to the buffer (0.2 ns/mm) and the buffer's own delay, comes
# closest to the leaves of the SRAM's data registers less SRAM_CLOCK_LEAD.
# Loads on a tap stay within the fanout limit of 8.
# The lanes at both ends of the strip have no tree net early enough within
# 800 um, so a tap up to SRAM_TAP_REACH um away is allowed there, with a
# repeater every 800 um that adds about 0.15 ns.
proc repeaters_for {distance} {
    return [expr {max(0, int(ceil($distance / 800.0)) - 1)}]
}

proc choose_tap {x y target buffer_delay} {
    set best {}
    set best_cost 1e9
    foreach tap $::taps {
        lassign $tap net arrival tap_x tap_y
        if {[llength [$net getITerms]] >= 8} continue
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
        if {$distance > $::env(SRAM_TAP_REACH)} continue
        set repeater [expr {0.15 * [repeaters_for $distance]}]
        set cost [expr {abs($arrival + 0.0002 * $distance + $repeater + $buffer_delay - $target) + 0.00005 * $distance}]
        if {$cost < $best_cost} {
            set best [list $net $tap_x $tap_y $distance]
            set best_cost $cost
        }
    }
    return $best
}

# Repeaters stand evenly on the line from the tap to the buffer, the first
# named NAME_repeater and the next NAME_repeater_2 and so on.
proc connect_tap {buffer x y tap} {
    set block [ord::get_db_block]
    lassign $tap net tap_x tap_y distance
    set name [$buffer getName]
    foreach suffix {"" _2 _3 _4} {
        set repeater [$block findInst ${name}_repeater$suffix]
        if {$repeater eq "NULL"} continue
        set repeater_net [[$repeater findITerm X] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $repeater_net
    }
    set input [$buffer findITerm A]
    $input disconnect

    set count [repeaters_for $distance]
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
        set suffix [expr {$index == 1 ? "" : "_$index"}]
        set repeater [odb::dbInst_create $block [$buffer getMaster] ${name}_repeater$suffix]
        $repeater setLocation [expr {$tap_x + $index * ($x - $tap_x) / ($count + 1)}] \
            [expr {$tap_y + $index * ($y - $tap_y) / ($count + 1)}]
        $repeater setPlacementStatus PLACED
        set repeater_net [odb::dbNet_create $block ${name}_feed$suffix]
        $repeater_net setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm X] connect $repeater_net
        set feed $repeater_net
    }
    $input connect $feed
}

# Clock pin arrivals of the registers that capture A_DOUT, through
# buffers if repair put any in between.
proc data_register_leaves {inst} {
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
                lappend leaves [pin_arrival "[$load getName]/CLK"]
            } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    return $leaves
}

set srams {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    dict lappend srams [[$iterm getInst] getName] $iterm
}

set index 0
set sram_taps {}
dict for {name iterms} $srams {
    set inst [$block findInst $name]
    set leaves [data_register_leaves $inst]
    set leaf [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
    set target [expr {$leaf - $::env(SRAM_CLOCK_LEAD)}]

    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set inward [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    set y [expr {$y + $inward * round(($::env(SRAM_HALO) + 4) * $::dbu)}]

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    foreach iterm $iterms {
        $iterm connect $sram_net
    }
    connect_tap $buffer $x $y [choose_tap $x $y $target 0.2]
    dict set sram_taps $name [list $buffer $target $x $y $leaf]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Two more passes take the buffer delay as placed.
for {set pass 0} {$pass < 2} {incr pass} {
    dict for {name entry} $sram_taps {
        lassign $entry buffer target x y leaf
        set buffer_delay [expr {[pin_arrival "$name/A_CLK"] - [pin_arrival "[$buffer getName]/A"]}]
        connect_tap $buffer $x $y [choose_tap $x $y $target $buffer_delay]
    }
    estimate_parasitics -placement
}
read_sdc $::env(CLOCK_SDC)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
puts $report [format "%-36s %8s %8s %8s %8s" SRAM leaves target A_CLK B_CLK]
dict for {name entry} $sram_taps {
    lassign $entry buffer target x y leaf
    puts $report [format "%-36s %8.3f %8.3f %8.3f %8.3f" $name $leaf $target \
        [pin_arrival "$name/A_CLK"] [pin_arrival "$name/B_CLK"]]
}
close $report

# TIMING REPAIR
# Setup and hold are repaired at both corners with the tree in place. The
# setup margin of SIGNOFF_SETUP_MARGIN covers sign-off's maximum RC, which
# is 12% above the RC that the flow estimates.
set ::env(SETUP_SLACK_MARGIN) $::env(SIGNOFF_SETUP_MARGIN)
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,buffer,clone"
set ::parasitics_source -placement
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# TRUNK RULE
# Clock nets that drive only other clock buffers form the trunk. They get
# double width and spacing, and global routing keeps them on Metal4 and
# Metal5.
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers_only 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffers_only 0
        }
    }
    if {$buffers_only && $loads} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
utl::info FLW 163 "$trunk trunk nets with double width and spacing."

# TREE REPORTS
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_tree $::env(REPORTS_DIR)/4_cts_clocks.rpt

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 3 >> $report
