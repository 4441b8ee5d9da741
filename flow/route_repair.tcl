# EXTRACTED PARASITICS
# Repair before routing judges estimated wires, and sign-off reads the slow
# corner with maximum RC, about 11% over the extraction here. Slew,
# capacitance and hold are therefore repaired once more on the routed
# wires, with margins that cover the difference.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set block [ord::get_db_block]

proc report_electrical {title} {
    utl::info FLW 170 "$title: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations; setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}
report_electrical "Routed"

# SNAPSHOT
# Nets whose pins change or move lose their wires below, and only those
# are routed again, with the clock trunk. Routed a second time over its own
# wires, the trunk's non-default wiring no longer extracts as one network.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental

# LONG NETS ON SMALL BUFFERS
# Repair sizes buffers for the estimated wire, and a few small ones were
# left driving nets several hundred microns long, such as the scan enable
# of the clock gates. Each takes the largest buffer instead.
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [$block getInsts] {
    if {[lsearch -exact {sg13g2_buf_1 sg13g2_buf_2} [[$inst getMaster] getName]] < 0} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 300 * [$block getDbUnitsPerMicron]} continue
    $inst swapMaster $strong_master
    incr upsized
}
utl::info FLW 172 "$upsized small buffers on long nets upsized."

repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence "sizeup,swap"

# LEGALIZATION
# Cells that the repair left as they were are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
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
set pins_after [net_pins]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$changed && [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
utl::info FLW 171 "$touched nets are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1
# ANTENNAS
# The nets routed again can break the antenna rules anew.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -drc_report_iter_step 5 -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ROUTED FIGURES
set spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_electrical "Repaired"
report_check_types -max_slew -max_cap -violators
