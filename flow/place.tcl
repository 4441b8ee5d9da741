# SCAN OUTPUT BUFFERS
# A chain can end anywhere along the strip, and global placement leaves its
# output buffer beside the last flop, with up to 5 mm of wire to the pin on
# the west edge that repair does not buffer on a port's net. Each buffer is
# moved next to its pin, so that the long wire lies inside the block and is
# repaired there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports scan_out*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        utl::error FLW 152 "No buffer drives [get_full_name $port]."
    }
    set box [$bterm getBBox]
    $driver setLocation [expr {[$box xMax] + 5 * $dbu}] [$box yMin]
}
# SRAM READ DATA BUFFERS
# Repair buffers on the read data nets land up to 250 um out in the
# channel, and the wire to them breaks the SRAM's 64 fF output limit at
# sign-off's maximum RC. Every read data pin with a load farther than 60 um
# drives its own buffer in front of the pin instead.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set read_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inward [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$inward > 0 ? [$box yMax] : [$box yMin]}]
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [[$load getInst] getLocation] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > 60 * $dbu} {
                set far 1
            }
        }
        if {!$far} continue
        set buffer [odb::dbInst_create $block $buffer_master "sram_read_buffer_$read_buffers"]
        $buffer setLocation $x [expr {$y + $inward * round(($::env(SRAM_HALO) + 2) * $dbu)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "sram_read_$read_buffers"]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        incr read_buffers
    }
}
utl::info FLW 153 "$read_buffers SRAM read data pins drive a buffer in front of the pin."
global_connect

estimate_parasitics -placement
repair_design_helper

# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. One pass here,
# ahead of legalization, makes the placed timing worth reading.
estimate_parasitics -placement
repair_timing_helper -setup

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells one after another along
# a path and then fail on it. Every rebuffer cell that drives only another
# one is taken out, and a second pass repairs by sizing, pin swaps and
# cloning alone. The list is never empty here, because remove_buffers
# strips every buffer when it is.
set chained {}
foreach cell [get_cells rebuffer*] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
        lappend chained [get_full_name $cell]
    }
}
utl::info FLW 151 "[llength $chained] chained rebuffer cells."
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
}
