# DATABASES
# The placed database gives the outline, SRAMs, pins, scan chains and
# layers. Utilization is taken from the floorplan database, before
# placement adds its buffers.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# UTILIZATION AND OUTLINE
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set placed_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $placed_area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
if {[info exists ::env(DIE_OUTLINE)] && $::env(DIE_OUTLINE) ne ""} {
    # A kept outline fixes the die, and the utilization follows the cells.
    set die [$floorplan_block getDieArea]
    lassign $::env(DIE_OUTLINE) die_width die_height
    if {abs([microns [$die dx]] - $die_width) > 0.005 || abs([microns [$die dy]] - $die_height) > 0.005} {
        fail [format "die is %.2f x %.2f um, kept outline %s x %s" [microns [$die dx]] [microns [$die dy]] \
            $die_width $die_height]
    }
} elseif {abs($utilization - $::env(FLOORPLAN_UTILIZATION)) > 1.0} {
    fail [format "utilization at floorplan is %.2f%%, planned %s%% +-1" $utilization \
        $::env(FLOORPLAN_UTILIZATION)]
}
if {[$floorplan_core dx] != [$core dx] || [$floorplan_core dy] != [$core dy]} {
    fail "the core changed between floorplan and placement"
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / $::env(FLOORPLAN_ASPECT) - 1.0) > 0.05} {
    fail [format "core aspect ratio is %.2f:1, planned %s:1 within 5%%" $aspect $::env(FLOORPLAN_ASPECT)]
}
puts [format "Core %.2f x %.2f um (%.2f:1), utilization at floorplan %.2f%%" \
    [microns [$core dx]] [microns [$core dy]] $aspect $utilization]

# SRAM ROWS AND COLUMNS
# The north row stands in R0 against the top core edge and the south row in
# MX against the bottom edge, in this order from west to east.
set columns {
    lane0 north lane1 south lane2 north lane3 south result north
    lane4 south lane5 north lane6 south lane7 north
}
set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match -nocase *result* [$inst getName]]} {
        dict set srams result $inst
    } elseif {[regexp {(\d+)} [$inst getName] -> lane]} {
        dict set srams lane$lane $inst
    }
}
set previous_x ""
foreach {column row} $columns {
    if {![dict exists $srams $column]} {
        fail "no SRAM for column $column"
        continue
    }
    set inst [dict get $srams $column]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$row eq "north" && ($orient ne "R0" || [$box yMax] != [$core yMax])} {
        fail "SRAM $column is $orient at y [microns [$box yMin]], planned R0 against the top core edge"
    }
    if {$row eq "south" && ($orient ne "MX" || [$box yMin] != [$core yMin])} {
        fail "SRAM $column is $orient at y [microns [$box yMin]], planned MX against the bottom core edge"
    }
    if {$previous_x ne "" && [$box xMin] <= $previous_x} {
        fail "SRAM $column is not east of the column before it"
    }
    set previous_x [$box xMin]
    puts [format "SRAM %-6s %-5s %s (%.2f, %.2f) %s" $column $row [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] $orient]
}
set west [dict get $srams lane0]
set east [dict get $srams lane7]
if {[[$west getBBox] xMin] != [$core xMin] || [[$east getBBox] xMax] != [$core xMax]} {
    fail "the end columns are not flush with the west and east core edges"
}

# KEEP-OUTS
# No row and no cell may come within the halo of an SRAM.
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set keep_outs {}
dict for {column inst} $srams {
    set box [$inst getBBox]
    lappend keep_outs [list $column [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc intrudes {box} {
    foreach keep_out $::keep_outs {
        lassign $keep_out column x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return $column
        }
    }
    return ""
}
set rows 0
foreach row [$block getRows] {
    if {[intrudes [$row getBBox]] ne ""} {
        incr rows
    }
}
if {$rows} {
    fail "$rows rows enter SRAM keep-outs"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[intrudes [$inst getBBox]] ne ""} {
        incr intruders
    }
}
if {$intruders} {
    fail "$intruders cells stand in SRAM keep-outs"
}

# PINS
# Each pin lies on its edge of the pin order file. On the north and south
# edges it lies within the span of the facing SRAM and outside every SRAM of
# its own row; on the west edge it lies below the north row.
proc expand_pins {words} {
    set pins {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$bus\[$bit\]"
            }
        } else {
            lappend pins $word
        }
    }
    return $pins
}

set planned [dict create]
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    foreach pin [expand_pins [lrange $line 2 end]] {
        dict set planned $pin [lrange $line 0 1]
    }
}
close $file

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set positions [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $planned $name]} {
        fail "port $name is missing from the pin order file"
        continue
    }
    lassign [dict get $planned $name] edge facing
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
        fail "port $name is not placed"
        continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend positions $edge [list [expr {$edge eq "west" ? $y : $x}] $name]
    switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$on_edge} {
        fail "port $name is not on the $edge edge"
        continue
    }
    if {$edge eq "west"} {
        if {[intrudes $box] ne "" || [$box yMin] > [[$west getBBox] yMin]} {
            fail "port $name is not below the north row on the west edge"
        }
        continue
    }
    set facing_box [[dict get $srams $facing] getBBox]
    if {$x < [$facing_box xMin] || $x > [$facing_box xMax]} {
        fail "port $name is not across the channel from SRAM $facing"
    }
    dict for {column inst} $srams {
        set sram_box [$inst getBBox]
        set in_north_row [expr {[$sram_box yMin] > $middle}]
        if {$in_north_row == ($edge eq "north") &&
            $x > [$sram_box xMin] - $halo && $x < [$sram_box xMax] + $halo} {
            fail "port $name lies in front of SRAM $column"
        }
    }
}

# No two pins of an edge may share a track.
set track [expr {round(0.42 * $dbu)}]
dict for {edge pins} $positions {
    set previous ""
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry position name
        if {$previous ne "" && $position - [lindex $previous 0] < $track} {
            fail "ports [lindex $previous 1] and $name share a track on the $edge edge"
        }
        set previous $entry
    }
}

# SCAN
# Every flop is a scan flop. Each chain runs from scan_in to scan_out through
# SCD pins, buffers aside, stays under 800 flops and never ends on a
# synchronizer's first stage.
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GATE] eq "NULL"} {
        if {[$master findMTerm SCD] eq "NULL"} {
            incr plain_flops
        } else {
            incr scan_flops
        }
    }
}
if {$scan_flops == 0 || $plain_flops} {
    fail "$scan_flops scan flops and $plain_flops flops without scan"
}

# The next flop of a chain takes this net on its SCD pin, directly or behind
# buffers. Returns the flop, or the port that the net reaches.
proc next_in_chain {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return $inst
            }
            if {[[$inst getMaster] getName] in $::buffer_cells && [$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
    }
    return ""
}

set buffer_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend buffer_cells [$master getName]
        }
    }
}

set chains 0
set stitched 0
for {set index 0} {$index < 13} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set step [next_in_chain [$port getNet]]
    if {$step eq ""} continue
    incr stitched
    set length 0
    set last ""
    while {$step ne "" && [string match *dbInst* $step]} {
        incr length
        set last $step
        if {$length > $scan_flops} break
        set step [next_in_chain [[$step findITerm Q] getNet]]
    }
    if {$step eq "" || [$step getName] ne "scan_out\[$index\]"} {
        fail "scan chain $index does not reach scan_out\[$index\]"
        continue
    }
    incr chains
    if {$length >= 800} {
        fail "scan chain $index holds $length flops"
    }
    if {[string match *meta* [$last getName]]} {
        fail "scan chain $index ends on synchronizer stage [$last getName]"
    }
    puts "Scan chain $index: $length flops, last [$last getName]"
}
puts "Scan flops: $scan_flops, chains stitched: $stitched"
if {$stitched && $chains != 13} {
    fail "$chains of 13 scan chains are complete"
}

# LAYERS
# Signals stay on Metal2 to Metal5 and nothing at all is drawn on TopMetal2.
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned Metal2 to Metal5"
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $signal_layers} {
                fail "pin [$bterm getName] is on $layer"
            }
            if {$layer eq "TopMetal2"} {
                fail "pin [$bterm getName] is on TopMetal2"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                fail "supply net [$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    utl::error FLW 141 "[llength $failures] floorplan checks failed."
}
puts "Floorplan checks passed."
