# SRAM COLUMNS
# From west to east the columns alternate between the north row, in R0 with
# the pins facing south, and the south row, mirrored (MX) with the pins facing
# north. Each north gap then lies over a south SRAM.
set columns {
    lane0 north lane1 south lane2 north lane3 south result north
    lane4 south lane5 north lane6 south lane7 north
}

# SRAMS BY NAME
# The result SRAM is the one with "result" in its path, and each bank takes
# its lane from the first index in its path.
set block [ord::get_db_block]
set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match -nocase *result* $name]} {
        set column result
    } elseif {[regexp {(\d+)} $name -> lane]} {
        set column lane$lane
    } else {
        utl::error FLW 101 "SRAM $name has neither a lane index nor result in its name."
    }
    if {[dict exists $srams $column]} {
        utl::error FLW 102 "SRAMs [[dict get $srams $column] getName] and $name both map to $column."
    }
    dict set srams $column $inst
}
if {[dict size $srams] != [dict size $columns]} {
    utl::error FLW 103 "Found [dict size $srams] SRAMs for [dict size $columns] columns."
}

# PLACEMENT
# The end columns are flush with the west and east core edges, the north row
# with the top edge and the south row with the bottom edge. The pitch between
# columns is rounded to the site width.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set master [[dict get $srams lane0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pitch [expr {(([$core dx] - $width) / 8 / $site_width) * $site_width}]

set index 0
foreach {column row} $columns {
    set inst [dict get $srams $column]
    if {$index == 8} {
        set x [expr {[$core xMax] - $width}]
    } else {
        set x [expr {[$core xMin] + $index * $pitch}]
    }
    if {$row eq "north"} {
        set y [expr {[$core yMax] - $height}]
        set orient R0
    } else {
        set y [$core yMin]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "SRAM %-6s %-5s %s at (%.2f, %.2f) %s" $column $row [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
    incr index
}

# KEEP-OUTS
# Rows are cut a halo's width around every SRAM, so that no cell can stand
# in front of the pins or against the supply straps.
set halo $::env(SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
