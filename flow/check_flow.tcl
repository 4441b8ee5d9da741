# PLACED DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing. Here every such
# warning stops the read, so a stale name can never drop a constraint.
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "STA-$id $message"
    }
    sta::sta_warn_only $id $message
}
# The flow's own branch of the SDC leaves scan_en free with its paths false,
# which leaves the scan enable pins without a check. The sign-off mode func
# holds scan_en constant instead, so its constraints are the ones read here.
set ::SIGNOFF_MODE func
foreach sdc $::env(FLOW_SDC) {
    if {[catch {read_sdc $sdc} message]} {
        lappend failures "constraints in $sdc: $message"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ENDPOINTS
if {![check_setup -verbose]} {
    lappend failures "check_setup found unconstrained or unclocked timing (listed above)"
}

# MACROS
# Every SRAM is fixed, inside the core, on the manufacturing grid and clear
# of every other SRAM.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "SRAM $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "SRAM $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "SRAM $name is off the manufacturing grid at ($x, $y)"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "SRAMs $name and [$other getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# SUPPLY PINS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid of $net: $message"
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    utl::error FLW 131 "[llength $failures] flow checks failed."
}
puts "Flow checks passed: constraints, endpoints, macros and supply pins."
