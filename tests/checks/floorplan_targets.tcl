#!/bin/sh
# usage: floorplan_targets.tcl FLOORPLAN_ODB [UTILIZATION_PCT [KEPT_DIE_WxH]] \
export CHECK_ARGS="$*"; exec openroad -exit -no_init -no_splash "$0"

set check floorplan_targets
source [file join [file dirname [info script]] timing_setup.tcl]

set arguments [check_arguments "FLOORPLAN_ODB \[UTILIZATION_PCT \[KEPT_DIE_WxH\]\]" 1 3]
lassign $arguments odb target kept_die
if {$target eq ""} {
    set target 52
}
number $target "the utilization target"
require_file $odb database
if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "$odb has no core area"
}

# OUTLINE
proc size {box} {
    return [list [expr {double([$box dx]) / $::dbu}] [expr {double([$box dy]) / $::dbu}]]
}

set failures {}
foreach {name box} [list die $die core $core] {
    lassign [size $box] width height
    set aspect [expr {$width / $height}]
    puts [format "%-4s %9.2f x %7.2f um  aspect %.2f:1" $name $width $height $aspect]
    if {$aspect < 6.5 || $aspect > 7.5} {
        lappend failures [format "%s aspect %.2f:1 outside 6.5 to 7.5" $name $aspect]
    }
}

# UTILIZATION
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr srams
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {!$cells || !$srams} {
    fail "$odb holds $cells cells and $srams SRAMs"
}

# The target holds at the floorplan, before placement adds buffers, so a
# database in which every cell is placed is the wrong input.
if {!$unplaced} {
    fail "every cell of $odb is placed, so it is not a floorplan database"
}
lassign [size $core] width height
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "cells %d, %.0f um2" $cells $cell_area]
puts [format "SRAMs %d, %.0f um2" $srams $sram_area]
# A kept die fixes the outline, so the utilization then follows the cells
# and is held only below its target.
if {$kept_die ne ""} {
    if {![regexp {^([0-9.]+)x([0-9.]+)$} $kept_die -> kept_width kept_height]} {
        fail "kept die '$kept_die' is not WIDTHxHEIGHT in um"
    }
    lassign [size $die] die_width die_height
    if {abs($die_width - $kept_width) > 0.005 || abs($die_height - $kept_height) > 0.005} {
        lappend failures [format "die %.2f x %.2f um, kept %s x %s um" $die_width $die_height $kept_width $kept_height]
    }
    puts [format "core %.0f um2, utilization %.2f%% (at most %s%%, die kept at %s um)" $core_area $utilization \
        $target $kept_die]
    if {$utilization > $target} {
        lappend failures [format "utilization %.2f%%, at most %s%%" $utilization $target]
    }
} else {
    puts [format "core %.0f um2, utilization %.2f%% (target %s%% +-1)" $core_area $utilization $target]
    if {abs($utilization - $target) > 1.0} {
        lappend failures [format "utilization %.2f%%, target %s%% +-1" $utilization $target]
    }
}

# VERDICT
if {[llength $failures]} {
    fail [join $failures ", "]
}
pass
