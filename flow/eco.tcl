# Closure on the routed design: SRAM clock offsets, slew and capacitance, and any slack
# left, all judged on the parasitics that the route stage extracted as sign-off does,
# in rounds until the stage's own extraction shows no net over the limits

source flow/load_corners.tcl
source flow/extract.tcl
source flow/route_checks.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach scene {slow shift_slow} {
    read_spef -corner $scene $out/7_route_slow.spef
}
foreach scene {fast shift_fast} {
    read_spef -corner $scene $out/7_route_fast.spef
}
read_constraints
report_corners 8_eco_start

# Placement and connections before the changes
# Every cell is locked, so that legalization moves only new and resized ones. A net
# whose pins or cells change afterwards loses its wires and is routed again.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isFiller]} continue
        list [$inst getName] [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc inst_place {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc delay_driver {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            if {[string match clk_delay_* [$driver getName]] && [llength [$net getITerms]] == 2} {
                return $driver
            }
        }
    }
    return ""
}

set eco_count 0
proc add_delay {iterm count} {
    set pin_net [$iterm getNet]
    set net $pin_net
    set cell [$::db findMaster $::delay_cell]
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set held [$pin_net isDoNotTouch]
    $pin_net setDoNotTouch 0
    $iterm disconnect
    for {set stage 1} {$stage <= $count} {incr stage} {
        set name clk_delay_eco_$::eco_count
        incr ::eco_count
        set buffer [odb::dbInst_create $::block $cell $name]
        $buffer setLocation [expr {$x - 4 * $stage * $::dbu}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
    }
    $iterm connect $net
    $pin_net setDoNotTouch $held
}

proc remove_delay {iterm driver} {
    set net [$iterm getNet]
    set input [[$driver findITerm A] getNet]
    set held [$input isDoNotTouch]
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    $input setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input
    $input setDoNotTouch $held
}

# Nets over the limits after a round
# A round ends with the limits read on its own extraction, which agreed with sign-off's
# within 1% (run F9). Design repair places its buffers by the straight lines between
# pins, and a net that the router then takes round a row of macros can come out over
# (rebuffer40647 in run F9, 389 fF against 300 fF on a route of 2,036 um). Such nets go
# through design repair and routing again, up to eco_rounds in all.
proc over_limit_nets {report} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {test_mode scan_en}]
    }
    set_mode func
    report_check_types -max_slew -max_capacitance -violators > $report
    read_constraints
    set nets [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)$} $line -> name]} {
            close $channel
            error "$report: line not read: $line"
        }
        set bterm [$::block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        }
        dict set nets [$net getName] $net
    }
    close $channel
    dict values $nets
}

# Rounds
set over_nets {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    remove_fillers
    set places_before [dict create]
    set status_before [dict create]
    foreach inst [$block getInsts] {
        dict set places_before [$inst getName] [inst_place $inst]
        dict set status_before [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }

    global_route -start_incremental

    if {$round == 1} {
        # SRAM clock offsets
        # The offsets are read as the clock report defines them, on nominal arrivals at the
        # slow corner against the mean arrival at the other clk_core registers. An SRAM clock
        # pin later than eco_offset_aim by more than eco_offset_window loses the delay buffer
        # in front of it, and one earlier by more than eco_add_window gets buffers of about
        # eco_delay_stage each. The rounds of the tree read global routes, on which the far
        # rows' branches came out up to 0.15 ns early (run P11).
        foreach mode {func shift} {
            set_mode $mode
            unset_timing_derate
        }
        set_mode func
        set sram_pins [lmap pin [sram_clock_pins] {sta::sta_to_db_pin $pin}]
        set core_pins {}
        foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_register_clock"] {
            if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend core_pins $pin
            }
        }
        set total 0.0
        foreach pin $core_pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        set core_mean [expr {$total / [llength $core_pins]}]
        puts [format "clk_core: %d registers, mean arrival %.3f ns" [llength $core_pins] $core_mean]

        foreach iterm $sram_pins {
            set pin [sta::db_to_sta_pin $iterm]
            set offset [expr {[get_property $pin arrival_max_rise] - $core_mean}]
            set error [expr {$offset - $eco_offset_aim}]
            set name [[$iterm getInst] getName]
            set driver [delay_driver $iterm]
            set action "kept"
            if {$error > $eco_offset_window && $driver ne ""} {
                set stage [expr {[get_property $pin arrival_max_rise]
                    - [get_property [sta::db_to_sta_pin [$driver findITerm A]] arrival_max_rise]}]
                if {abs($error - $stage) < abs($error)} {
                    remove_delay $iterm $driver
                    set action [format "delay buffer removed (%.3f ns)" $stage]
                }
            } elseif {$error > $eco_offset_window} {
                set action "late, no delay buffer in front"
            } elseif {$error < -$eco_add_window} {
                set count [expr {int(round(-$error / $eco_delay_stage))}]
                if {$count > 0} {
                    add_delay $iterm $count
                    set action "$count delay buffers added"
                }
            }
            puts [format "SRAM %-28s offset %.3f ns, %+.3f ns from the aim, %s" $name $offset $error $action]
        }
        read_constraints
    }

    # Slew and capacitance
    # Both modes hold test_mode and scan_en constant, and the timer then gives their nets
    # no slew, so design repair runs with the two ports free.
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {test_mode scan_en}]
    }
    set_mode func
    if {$round == 1} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/8_eco_electrical.rpt
    }
    repair_design -case_ports -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    read_constraints

    # Setup that the extracted parasitics show
    if {[worst_slack -max -scene slow] < $eco_setup_margin
        || [worst_slack -max -scene shift_slow] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }

    # Hold is repaired up to eco_hold_margin. At the fast corner this stage's extraction
    # gives the clock branches 50 to 80 ps less delay than sign-off's, and so reads hold 15
    # to 25 ps better where launch and capture part high in the tree (runs F3 and F5).
    set hold_short 0
    foreach scene {fast slow shift_fast shift_slow} {
        if {[worst_slack -min -scene $scene] < $eco_hold_margin} {
            set hold_short 1
        }
    }
    if {$hold_short} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin
        set_dont_use $hold_cells
    }
    remove_loadless_cells

    # Slew of the new and changed nets
    # The nets that repair made or changed here have no extracted parasitics. In run F8 one
    # of them crossed lanes 2 and 3's rows, was routed round them and reached 411 fF
    # against 300 fF. They are read again on global routes, which go round the macros, and
    # a buffer or inverter that drives one with an output slew over eco_new_net_slew gets
    # a larger cell. Repairing every net on global routes instead put 87 buffers on old
    # nets and cost 0.17 ns of setup (run F9a).
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    set upsized 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(sg13g2_(?:buf|inv))_\d+$} [[$inst getMaster] getName] -> family]} {
                continue
            }
            set cells [lmap size {1 2 4 8 16} {format %s_%d $family $size}]
            set index [lsearch -exact $cells [[$inst getMaster] getName]]
            while {$index >= 0 && $index < [llength $cells] - 1
                   && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $eco_new_net_slew} {
                replace_cell [get_cells [$inst getName]] [lindex $cells [incr index]]
                incr upsized
            }
        }
    }
    puts "new and changed nets: $upsized buffer and inverter sizes stepped up"

    # Legalization of what changed
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} {
            $inst setPlacementStatus PLACED
        } elseif {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} {
            lappend changed_insts $name
            continue
        }
        if {[dict get $places_before $name] ne [inst_place $inst]} {
            lappend changed_insts $name
        }
        $inst setPlacementStatus [dict get $status_before $name]
    }
    set changed [dict create]
    foreach name $changed_insts {
        dict set changed $name 1
    }

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "closure changes: [llength $changed_insts] cells new, resized or moved, $rerouted routed nets to route again"
    global_route -end_incremental

    # The delay buffers made here by odb have no supply connections yet.
    global_connect
    filler_placement $fill_cells
    check_placement

    # Routing of the changed nets
    detailed_route -output_drc $out/8_eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -droute_end_iter $route_iterations -verbose 1

    extract_corners $out/8_eco
    read_constraints
    set over_nets [lmap net [over_limit_nets $out/8_eco_limits_$round.rpt] {
        if {[$net getSigType] eq "CLOCK"} {
            puts "clock net [$net getName] is over a limit and is left to the tree"
            continue
        }
        set net
    }]
    puts "closure round $round: [llength $over_nets] nets over the limits"
    if {[llength $over_nets] == 0} {
        break
    }
}

set antenna_faults [check_antennas -report_file $out/8_eco_antennas.rpt]
save_stage 8_eco
write_route_checks $out/8_eco_checks.txt $antenna_faults
report_corners 8_eco
