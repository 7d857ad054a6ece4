# ECO 2 routing in a scratch session, as ECO 1's: only the changed nets are routed
# Every other net becomes special, and the wires of those that come near the changed nets
# become special wires, so that the router takes them as fixed and leaves them as they
# are. The changed nets' wiring is then spliced into the edited DEF.

source flow/kit.tcl
source flow/settings.tcl
source flow/eco2_settings.tcl

set out $::env(ECO2_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $out/edit.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed [dict create]
set channel [open $out/changed_nets.txt]
while {[gets $channel name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no changed net $name"
    }
    # The key is the database's own name, which escapes brackets as the other nets' names do
    dict set changed [$net getName] $net
}
close $channel

# Area around the changed nets' pins, grown by the margin
set margin [expr {round($eco2_hold_margin * $dbu)}]
set x0 [expr {2 ** 31}]
set y0 $x0
set x1 [expr {-$x0}]
set y1 $x1
dict for {name net} $changed {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin] - $margin)}]
        set y0 [expr {min($y0, [$box yMin] - $margin)}]
        set x1 [expr {max($x1, [$box xMax] + $margin)}]
        set y1 [expr {max($y1, [$box yMax] + $margin)}]
    }
}
puts [format "held area %.1f %.1f %.1f %.1f um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Held nets
set held 0
set shapes 0
set held_wires {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set special [odb::dbSWire_create $net ROUTED]
            lappend held_wires $special
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
            incr held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "held nets near the changed ones: $held, with $shapes shapes"

# Routing of the changed nets below Metal5
# A violation against held wires frees the held nets that come within
# eco2_release_distance of it, and they are routed again with the changed nets. Clock
# nets stay held, because their wires set the clock arrivals, and so does a net that
# reaches out of the held area, where the router sees no other wires, or one with
# wires above eco2_free_layers, which the changed nets may not use.
set_routing_layers -signal $eco2_signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set released [dict create]
set release_distance [expr {round($eco2_release_distance * $dbu)}]
for {set round 1} {$round <= $eco2_route_rounds} {incr round} {
    global_route -allow_congestion
    detailed_route -output_drc $out/8_eco2_drc.rpt \
        -bottom_routing_layer [lindex [split $eco2_signal_layers -] 0] \
        -top_routing_layer [lindex [split $eco2_signal_layers -] 1] \
        -droute_end_iter $route_iterations -verbose 1

    set boxes {}
    set channel [open $out/8_eco2_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx0 by0 bx1 by1]} {
            lappend boxes [lmap value [list $bx0 $by0 $bx1 $by1] {expr {round($value * $dbu)}}]
        }
    }
    close $channel
    puts "route round $round: [llength $boxes] violations"
    if {[llength $boxes] == 0} {
        break
    }

    file copy -force $out/8_eco2_drc.rpt $out/8_eco2_drc_$round.rpt
    set freed 0
    set kept {}
    foreach special $held_wires {
        set near 0
        set inside [expr {[[$special getNet] getSigType] ne "CLOCK"}]
        foreach sbox [$special getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$sbox getTechLayer] getName]
            }
            if {$layer ni $eco2_free_layers} {
                set inside 0
            }
            set box [$sbox getBox]
            if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
                set inside 0
            }
            foreach violation $boxes {
                lassign $violation vx0 vy0 vx1 vy1
                if {[$box xMin] < $vx1 + $release_distance && [$box xMax] > $vx0 - $release_distance
                    && [$box yMin] < $vy1 + $release_distance && [$box yMax] > $vy0 - $release_distance} {
                    set near 1
                }
            }
        }
        set near [expr {$near && $inside}]
        if {$near} {
            set net [$special getNet]
            dict set released [$net getName] $net
            odb::dbSWire_destroy $special
            $net clearSpecial
            incr freed
        } else {
            lappend kept $special
        }
    }
    set held_wires $kept
    puts "route round $round: $freed held nets freed near the violations"
    if {$freed == 0} {
        break
    }
}

if {[llength $boxes] > 0} {
    error "[llength $boxes] router violations are left after $eco2_route_rounds rounds"
}

dict for {name net} [dict merge $changed $released] {
    set wire [$net getWire]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $wire eq "NULL"} {
        error "net $name was not routed"
    }
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
            error "net $name was routed out of the held area"
        }
    }
}
set channel [open $out/rerouted_nets.txt w]
foreach name [lsort [dict keys [dict merge $changed $released]]] {
    puts $channel $name
}
close $channel
puts "rerouted nets: [dict size $changed] changed, [dict size $released] freed"

# Only the rerouted nets' wiring leaves this session.
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
write_def $out/route.def
