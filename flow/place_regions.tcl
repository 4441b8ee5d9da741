# PLACEMENT REGIONS
# Global placement alone spreads the logic over the middle of the channel,
# so the banks at both ends lie farthest from their lanes. Each unit gets a
# fence along the edge that its data flows through: a lane along its bank's
# pins, the combine unit by the result SRAM, the output stream and register
# file by the output pins, the command path by the command pins. The fences
# hold for global placement only and are taken away after it, so that
# repair and clock buffers are placed freely. They are off by default: in a
# trial they cost 83 ps of setup and 21% of wire at global route.
if {!$::env(PLACE_FENCES)} {
    utl::info FLW 192 "Placement fences are off."
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# UNITS BY HIERARCHY
# Registers keep their hierarchical names after flat synthesis.
set ::unit_patterns {
    {^g_lane\[(\d)\]\.(geometry\.|update\.|copy_)} lane
    {^(combine|result_bank)\.}              result
    {^(stream|registers)\.}                 output
    {^commands\.}                           command
}
proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $name -> index]} {
            return [expr {$unit eq "lane" ? "lane$index" : $unit}]
        }
    }
    return ""
}

set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set banks [unit_of_name [$inst getName]] $inst
    }
}

# LOGIC BY ITS LOADS
# Gates lose their module names, so each one joins the unit that all of its
# loads belong to. Registers outside the units, and gates that feed more
# than one unit, stay free.
array set ::unit_loads {}
proc load_units {inst} {
    set name [$inst getName]
    if {[info exists ::unit_loads($name)]} {
        return $::unit_loads($name)
    }
    set ::unit_loads($name) {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set sink [$load getInst]
            set master [$sink getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match *dllrq* [$master getName]]} {
                set unit [unit_of_name [$sink getName]]
                lappend units [expr {$unit eq "" ? "free" : $unit}]
            } else {
                lappend units {*}[load_units $sink]
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            lappend units free
        }
    }
    set ::unit_loads($name) [lsort -unique $units]
    return $::unit_loads($name)
}

set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
    if {[$master isSequential]} {
        set unit [unit_of_name [$inst getName]]
    } else {
        set units [load_units $inst]
        set unit [expr {[llength $units] == 1 && $units ne "free" ? $units : ""}]
    }
    if {$unit ne ""} {
        dict lappend members $unit $inst
    }
}

# FENCES
# A lane's fence spans its bank and reaches from the bank's pin edge toward
# the middle of the channel, deep enough for its cells at FENCE_DENSITY but
# never past the middle. The output and command fences fill the south gaps
# that face their pins.
set channel_bottom [[[dict get $banks lane1] getBBox] yMax]
set channel_top [[[dict get $banks lane0] getBBox] yMin]
set middle [expr {($channel_bottom + $channel_top) / 2}]
set output_gap [list [expr {[[[dict get $banks lane3] getBBox] xMax] + $halo}] \
                     [expr {[[[dict get $banks lane4] getBBox] xMin] - $halo}]]
set command_gap [list [$core xMin] [expr {[[[dict get $banks lane1] getBBox] xMin] - $halo}]]

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

dict for {unit insts} $members {
    set area [cell_area $insts]
    if {[dict exists $banks $unit]} {
        set box [[dict get $banks $unit] getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set depth [expr {round($area / ($x1 - $x0) / $::env(FENCE_DENSITY))}]
        if {[[dict get $banks $unit] getOrient] eq "R0"} {
            set y1 [expr {[$box yMin] - $halo}]
            set y0 [expr {max($middle, $y1 - $depth)}]
        } else {
            set y0 [expr {[$box yMax] + $halo}]
            set y1 [expr {min($middle, $y0 + $depth)}]
        }
    } else {
        lassign [dict get [dict create output $output_gap command $command_gap] $unit] x0 x1
        set y0 [$core yMin]
        set y1 [expr {min($middle, $y0 + round($area / ($x1 - $x0) / $::env(FENCE_DENSITY)))}]
    }
    set region [odb::dbRegion_create $block fence_$unit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region fence_$unit]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 190 [format "Fence %-8s %5d cells at (%.0f, %.0f) to (%.0f, %.0f), %.0f%% full" $unit \
        [llength $insts] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}
