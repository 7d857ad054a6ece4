# Counts of a routed stage for the route check: unrouted nets, antenna faults, floating
# supply pins and instances whose outputs drive nothing

# Fill, decap, tap, end cap, antenna and tie cells are left out, and an antenna diode
# on a net is no load either.
proc physical_only {master} {
    expr {[$master isFiller] || [$master isEndCap]
        || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}
        || [$master getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]}
}

proc write_route_checks {file antenna_faults} {
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terminals >= 2 && [$net getWire] eq "NULL"} {
            incr unrouted
        }
    }

    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }

    set loadless 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set loaded 1
                break
            }
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal] && ![physical_only [[$other getInst] getMaster]]} {
                    set loaded 1
                    break
                }
            }
            if {$loaded} {
                break
            }
        }
        if {$outputs > 0 && !$loaded} {
            puts "loadless output: [$inst getName] ([$master getName])"
            incr loadless
        }
    }

    set counts [open $file w]
    puts $counts "unrouted_nets $unrouted"
    puts $counts "antenna_faults $antenna_faults"
    puts $counts "unconnected_supply_pins $floating"
    puts $counts "loadless_outputs $loadless"
    close $counts
}
