# VERDICT
proc fail {reason} {
    puts "CHECK FAIL $::check: $reason"
    exit 1
}

proc pass {} {
    puts "CHECK PASS $::check"
    exit 0
}

# The shell preamble of each check passes its arguments in CHECK_ARGS,
# because openroad takes no arguments after its command file.
proc check_arguments {usage least most} {
    if {![info exists ::env(CHECK_ARGS)]} {
        fail "no arguments ($usage)"
    }
    set arguments [regexp -all -inline {\S+} $::env(CHECK_ARGS)]
    if {[llength $arguments] < $least || [llength $arguments] > $most} {
        fail "expected $usage"
    }
    return $arguments
}

proc require_file {path what} {
    if {![file isfile $path]} {
        fail "no $what at $path"
    }
}

# CORNER LIBRARIES
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

proc corner_libraries {corner} {
    if {![dict exists $::corner_names $corner]} {
        fail "unknown corner $corner, expected one of [dict keys $::corner_names]"
    }
    foreach variable {FLOW_HOME PDK_ROOT} {
        if {![info exists ::env($variable)]} {
            fail "$variable is not set"
        }
    }
    lassign [dict get $::corner_names $corner] cells sram_corner
    set libraries [list \
        $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${::sram}_$sram_corner.lib]
    foreach library $libraries {
        require_file $library "Liberty for corner $corner"
    }
    return $libraries
}

# DESIGN AT ONE CORNER
# Parasitics are a SPEF file, or estimates from placement or from the
# global routes in the database.
proc load_design {odb corner mode sdc parasitics} {
    require_file $odb database
    require_file $sdc "SDC for mode $mode"
    if {$parasitics ni {placement global_routing}} {
        require_file $parasitics SPEF
    }
    set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    require_file $rc_file "platform wire RC"

    foreach library [corner_libraries $corner] {
        if {[catch {read_liberty $library} message]} {
            fail "cannot read $library: $message"
        }
    }
    if {[catch {read_db $odb} message]} {
        fail "cannot read $odb: $message"
    }
    source $rc_file

    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    if {[catch {read_sdc $sdc} message]} {
        fail "cannot read $sdc: $message"
    }

    if {$parasitics in {placement global_routing}} {
        set command [list estimate_parasitics -$parasitics]
    } else {
        set command [list read_spef $parasitics]
    }
    if {[catch $command message]} {
        fail "no parasitics from $parasitics: $message"
    }
    puts "database $odb, corner $corner, mode $mode, parasitics $parasitics"
}

# CLOCK NETWORK
# Walks the nets from the clock port through buffers, inverters, gates and
# any other logic, and stops at flops and SRAMs. Returns the nets.
proc clock_nets {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set nets {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[$master findMTerm GCLK] ne "NULL"} {
                set outputs [list [[$iterm getInst] findITerm GCLK]]
            } elseif {[$master isSequential]} {
                continue
            } else {
                set outputs {}
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend outputs $other
                    }
                }
            }
            foreach output $outputs {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

# A database without clock buffers has no tree, and its clock arrivals
# mean nothing. Returns the nets of each clock.
proc require_clock_tree {} {
    set networks {}
    foreach port {clk_core clk_cmd} {
        set nets [clock_nets $port]
        set cells 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [pin_kind $iterm] eq "tree"} {
                    incr cells
                }
            }
        }
        puts [format "%-9s %5d clock nets %5d tree cells" $port [llength $nets] $cells]
        if {!$cells} {
            fail "$port has no clock buffers, so the database holds no clock tree"
        }
        dict set networks $port $nets
    }
    return $networks
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "timing has no pin $name"
    }
    return $pin
}

# Kind of a pin on the clock network, for the summaries.
proc pin_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return gate
    }
    if {[$master isSequential]} {
        return register
    }
    return tree
}

proc number {value what} {
    if {![string is double -strict $value]} {
        fail "no value for $what (got '$value')"
    }
    return $value
}
