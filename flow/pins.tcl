# PIN ORDER FILE
# Each group of PIN_ORDER_FILE is spread evenly over its span of the edge,
# on the signal tracks, with each pin's centre half its length inside the
# die. The pins are then fixed, so the pin placer that follows leaves them
# where they are.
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

# Returns the free stretch of the north or south edge that lies across the
# channel from an SRAM of the other row, or of the west edge below the north
# row, in microns.
proc edge_span {edge facing} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo $::env(SRAM_HALO)
    set middle [expr {0.5 * ([$core yMin] + [$core yMax])}]
    set blocked {}
    set facing_box ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set in_north_row [expr {[$box yMin] > $middle}]
        if {[string match -nocase *result* [$inst getName]]} {
            set column result
        } else {
            regexp {(\d+)} [$inst getName] -> lane
            set column lane$lane
        }
        if {$column eq $facing} {
            set facing_box $box
        }
        if {($edge eq "north") == $in_north_row} {
            lappend blocked [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box xMax] + $halo * $dbu}]]
        }
        if {$edge eq "west" && $in_north_row && [$box xMin] == [$core xMin]} {
            set west_top [expr {[$box yMin] - $halo * $dbu}]
        }
    }

    if {$edge eq "west"} {
        return [list [expr {double([$core yMin]) / $dbu}] [expr {double($west_top) / $dbu}]]
    }
    if {$facing_box eq ""} {
        utl::error FLW 111 "No SRAM $facing to place pins against."
    }

    set centre [expr {0.5 * ([$facing_box xMin] + [$facing_box xMax])}]
    set low [$core xMin]
    set high [$core xMax]
    foreach range $blocked {
        lassign $range from to
        if {$to <= $centre && $to > $low} {
            set low $to
        }
        if {$from >= $centre && $from < $high} {
            set high $from
        }
    }
    return [list [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set vertical_pitch 0.48
set horizontal_pitch 0.42

set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set edge [lindex $line 0]
    set facing [lindex $line 1]
    set pins [expand_pins [lrange $line 2 end]]
    lassign [edge_span $edge $facing] low high
    set step [expr {($high - $low) / ([llength $pins] + 1)}]

    set position $low
    foreach pin $pins {
        set position [expr {$position + $step}]
        if {$edge eq "west"} {
            set y [expr {round($position / $horizontal_pitch) * $horizontal_pitch}]
            set layer $::env(IO_PLACER_H)
            set location [list 0.5 $y]
            set size {1.0 0.2}
        } else {
            set x [expr {round($position / $vertical_pitch) * $vertical_pitch}]
            set layer $::env(IO_PLACER_V)
            set location [list $x [expr {$edge eq "north" ? $die_top - 0.5 : 0.5}]]
            set size {0.2 1.0}
        }
        if {[$block findBTerm $pin] eq "NULL"} {
            utl::error FLW 112 "Pin $pin of the pin order file is not a port."
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}
close $file

# PORTS LEFT OUT
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 113 "Port [$bterm getName] is missing from the pin order file."
    }
}
