# Detailed routing and timing on extracted parasitics

source flow/load_corners.tcl

set_routing_layers -signal $signal_layers
detailed_route -output_drc $out/7_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations -verbose 1
set antenna_faults [check_antennas -report_file $out/7_route_antennas.rpt]

set extraction_rules [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
report_corners 7_route
save_stage 7_route

# Counts for the CI route check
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

# Instances whose outputs drive nothing
# Fill, decap, tap, end cap, antenna and tie cells are left out, and an antenna diode
# on a net is no load either.
proc physical_only {master} {
    expr {[$master isFiller] || [$master isEndCap]
        || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}
        || [$master getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]}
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

set counts [open $out/7_route_checks.txt w]
puts $counts "unrouted_nets $unrouted"
puts $counts "antenna_faults $antenna_faults"
puts $counts "unconnected_supply_pins $floating"
puts $counts "loadless_outputs $loadless"
close $counts
