# SRAM INPUT DIODES
# The SRAM abstract gives its inputs less internal metal than the layout
# holds, and the kit's antenna deck credits a driver's diffusion that only a
# higher metal joins, so the router's antenna check underrates these nets.
# Each SRAM input pin whose driver is more than 40 um away gets a diode
# beside the pin before global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inward [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$inward > 0 ? [$box yMax] : [$box yMin]}]
        set distance 0
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        if {$distance <= 40 * $dbu} continue
        set name "sram_diode_[dict size $diode_pins]"
        set diode [odb::dbInst_create $block $diode_master $name]
        $diode setLocation $x [expr {$y + $inward * round(($::env(SRAM_HALO) + 4) * $dbu)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set diode_pins $name [list $x $y]
    }
}
utl::info FLW 184 "[dict size $diode_pins] SRAM input pins get a diode beside the pin."

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
check_placement -verbose

set farthest 0
dict for {name place} $diode_pins {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] diode_x diode_y
    set farthest [expr {max($farthest, abs($diode_x - $x) + abs($diode_y - $y))}]
}
utl::info FLW 185 "The farthest diode stands [format %.1f [expr {double($farthest) / $dbu}]] um from its pin."
