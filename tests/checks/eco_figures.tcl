#!/bin/sh
# usage: eco_figures.tcl BASE_ODB ECO_ODB [TOUCHED_PCT] [HOLD_PCT] \
export CHECK_ARGS="$*"; exec openroad -exit -no_init -no_splash "$0"

set check eco_figures
source [file join [file dirname [info script]] timing_setup.tcl]

set arguments [check_arguments "BASE_ODB ECO_ODB \[TOUCHED_PCT\] \[HOLD_PCT\]" 2 4]
lassign $arguments base_odb eco_odb touched_limit hold_limit
if {$touched_limit eq ""} {
    set touched_limit 4.0
}
if {$hold_limit eq ""} {
    set hold_limit 8.0
}
number $touched_limit "the touched share"
number $hold_limit "the hold buffer share"
require_file $base_odb "base database"
require_file $eco_odb "ECO database"

# BASE CELLS
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $base_odb} message]} {
    fail "cannot read $base_odb: $message"
}
set base_cells [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master isBlock]]
}

# ECO CELLS
if {[catch {read_db $eco_odb} message]} {
    fail "cannot read $eco_odb: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
set resized 0
set moved 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set failures {}
set seen [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    dict set seen $name 1
    if {![$master isBlock]} {
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        # Hold repair names its buffers hold<N>, in the base flow and here.
        if {[string match hold* $name]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_cells
        }
    }
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location base_orient is_sram
    if {$is_sram && ($base_master ne [$master getName] || $base_location ne [$inst getLocation] || $base_orient ne [$inst getOrient])} {
        lappend failures "SRAM $name changed"
    }
    if {$base_master ne [$master getName]} {
        incr resized
    } elseif {$base_location ne [$inst getLocation] || $base_orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $base_cells] {
    if {![dict exists $seen $name]} {
        incr removed
    }
}

# SHARES
set base_count [dict size $base_cells]
if {$base_count == 0 || $cell_area <= 0.0} {
    fail "no cells in the databases"
}
set touched [expr {$added + $removed + $resized + $moved}]
set touched_pct [expr {100.0 * $touched / $base_count}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "base cells %d, added %d, removed %d, resized %d, moved %d" $base_count $added $removed $resized $moved]
puts [format "touched %d cells, %.2f%% (limit %s%%)" $touched $touched_pct $touched_limit]
puts [format "hold buffers %d cells, %.1f um2 of %.1f um2, %.2f%% (limit %s%%)" $hold_cells $hold_area $cell_area $hold_pct $hold_limit]
if {$touched_pct > $touched_limit} {
    lappend failures [format "%.2f%% of the cells touched" $touched_pct]
}
if {$hold_pct >= $hold_limit} {
    lappend failures [format "hold buffers are %.2f%% of the cell area" $hold_pct]
}
if {[llength $failures]} {
    fail [join $failures "; "]
}
pass
