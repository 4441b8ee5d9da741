# BASE DATABASE
# The ECO starts from the routed and filled base layout, with the parasitics
# that the base flow extracted from it, and the production stepping's
# constraints in the flow's form (scan controls free).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_PARASITICS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_state {title} {
    utl::info FLW 180 "$title: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations; setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}
report_state "Base"

# SNAPSHOT
# Every cell's master and place, and every net's pins, so that only the
# nets whose pins change are routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [net_pins]

# REPAIR
# The margins cover the difference between these parasitics and sign-off's
# slow corner at maximum RC. Setup may only be recovered by sizing and pin
# swaps, so that no path gains a buffer.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)

# NEW BUFFERS ON LONG NETS
# The nets that repair_design creates have no parasitics in this session,
# so it sizes their buffers for no wire at all, and a 1x buffer was left
# driving 600 um (ECO run E1). Each new buffer takes a size by the span of
# the net that it drives.
set upsized 0
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> strength]} continue
    set box [[[$inst findITerm X] getNet] getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set wanted [expr {$span > 300 ? 8 : ($span > 100 ? 4 : $strength)}]
    if {$wanted > $strength} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$wanted]
        incr upsized
    }
}
utl::info FLW 183 "$upsized new buffers upsized for the span of their nets."
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap"
report_state "Repaired on base wires"

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_cells $name]} continue
    if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# INCREMENTAL ROUTE
# The clock trunk is routed again from scratch with the changed nets, since
# the router would otherwise reroute its non-default wires over themselves.
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$changed && [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 181 "$rerouted nets are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -drc_report_iter_step 5 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ECO FIGURES
# Touched cells are those added, removed, resized or moved, fill aside.
# Hold buffers are the cells that hold repair added, here or in the base.
set added 0
set resized 0
set moved 0
set cells 0
set cell_area 0.0
set hold_area 0.0
set seen [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    dict set seen $name 1
    incr cells
    if {![$master isBlock]} {
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* $name]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location
    if {$base_master ne [$master getName]} {
        incr resized
    } elseif {$base_location ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
dict for {name state} $base_cells {
    if {![dict exists $seen $name]} {
        incr removed
    }
}
set touched [expr {$added + $removed + $resized + $moved}]
set report [open $::env(REPORTS_DIR)/6_eco_figures.rpt w]
puts $report [format "cells %d added %d removed %d resized %d moved %d touched %d (%.2f%%)" \
    $cells $added $removed $resized $moved $touched [expr {100.0 * $touched / $cells}]]
puts $report [format "hold buffers %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $report
utl::info FLW 182 "ECO: $added added, $removed removed, $resized resized, $moved moved of $cells cells."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
