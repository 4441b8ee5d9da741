# ABC BUFFERS AND SCAN FLOPS
# The stock flow sizes the core before it removes the ABC buffers, and scan
# replacement grows every flop. Both are done first, so that the core is
# sized on the cells that will be placed.
remove_buffers
source [file join [file dirname [info script]] scan_replace.tcl]

# CELL AREA
# The floorplan step later gives every tied input its own tie cell, so each
# tie counts once for every pin that it drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set copies 1
    if {[$master getName] in $tie_cells} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
            }
        }
    }
    set cell_area [expr {$cell_area + $copies * $area}]
}

# CORE OUTLINE
# The core is a strip of FLOORPLAN_ASPECT to 1 holding the cells and SRAMs
# at FLOORPLAN_UTILIZATION percent. Sizes and margins are rounded up to
# whole sites and rows.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# A grade that keeps an earlier outline gives its die as DIE_OUTLINE
# (width and height in um), and the core is the die less the margins.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
if {[info exists ::env(DIE_OUTLINE)] && $::env(DIE_OUTLINE) ne ""} {
    lassign $::env(DIE_OUTLINE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
} else {
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]
    set core_height [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
    set core_width [expr {$core_area / $core_height}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}

set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
