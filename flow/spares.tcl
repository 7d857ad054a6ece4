# Spare cell groups for metal-only fixes

# Tie of each input, by kind
set spare_ties {
    dfrbpq {D low CLK low RESET_B low}
    mux2   {A0 low A1 low S low}
    a21oi  {A1 low A2 low B1 low}
    o21ai  {A1 high A2 high B1 high}
    inv    {A high}
}

proc spare_masters {} {
    set masters [dict create]
    dict for {kind master} $::spare_cells {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            error "no spare master $master"
        }
        dict set masters $kind $cell
    }
    return $masters
}

proc spare_group_width {masters} {
    set width 0
    dict for {kind cell} $masters {
        incr width [$cell getWidth]
    }
    return $width
}

# Areas that the groups keep clear of, in DEF units: the corridor in every macro row,
# the west channel beside lanes 2 and 3, the placement blockages and the macros with
# their halo.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    set core [$block getCoreArea]
    set boxes {}
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[regexp {^u_lane\\?\[(\d+)\\?\]\..*\mu_(delay|tstore0|tstore1)\.u_macro$} [$inst getName] -> lane role]} {
            dict set rows $lane $role [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {lane row} $rows {
        lassign [dict get $row tstore1] west_x0 y0 corridor_x0 y1
        set corridor_x1 [lindex [dict get $row tstore0] 0]
        lappend boxes [list [expr {$corridor_x0 - $halo}] [expr {$y0 - $halo}] [expr {$corridor_x1 + $halo}] [expr {$y1 + $halo}]]
        if {$lane in $::spine_channel_lanes} {
            lappend boxes [list [$core xMin] [expr {$y0 - $halo}] $west_x0 [expr {$y1 + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_clear {x0 y0 x1 y1 keepouts} {
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Group sites
# Each grid node takes the free spot on a row nearest to it, within half a pitch in
# both directions, so nodes on a macro or in a keep-out move to the band beside it or
# are left out. Returns row, column, x, y (lower left, DEF units) and orientation.
proc spare_sites {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [spare_group_width [spare_masters]]
    set keepouts [spare_keepouts]
    lassign $::spare_pitch pitch_x pitch_y
    lassign $::spare_origin origin_x origin_y
    set pitch_x [expr {round($pitch_x * $dbu)}]
    set pitch_y [expr {round($pitch_y * $dbu)}]

    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
    }

    set sites {}
    for {set row 0} {1} {incr row} {
        set node_y [expr {[$core yMin] + round($origin_y * $dbu) + $row * $pitch_y}]
        if {$node_y >= [$core yMax]} {
            break
        }
        for {set column 0} {1} {incr column} {
            set node_x [expr {[$core xMin] + round($origin_x * $dbu) + $column * $pitch_x}]
            if {$node_x >= [$core xMax]} {
                break
            }
            set near {}
            foreach box $keepouts {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $node_x + $pitch_x && $bx1 > $node_x - $pitch_x && $by0 < $node_y + $pitch_y && $by1 > $node_y - $pitch_y} {
                    lappend near $box
                }
            }
            set best ""
            foreach segment $segments {
                lassign $segment x0 y0 x1 y1 step orient
                set dy [expr {abs(($y0 + $y1) / 2 - $node_y)}]
                if {$dy > $pitch_y / 2 || $x1 - $x0 < $width} {
                    continue
                }
                set wanted [list [expr {$node_x - $width / 2}]]
                foreach box $near {
                    lappend wanted [expr {[lindex $box 0] - $width}] [lindex $box 2]
                }
                foreach x $wanted {
                    set x [expr {$x0 + round(double($x - $x0) / $step) * $step}]
                    set x [expr {max($x0, min($x1 - $width, $x))}]
                    set x [expr {$x0 + (($x - $x0) / $step) * $step}]
                    set dx [expr {abs($x + $width / 2 - $node_x)}]
                    if {$dx > $pitch_x / 2 || ![spare_clear $x $y0 [expr {$x + $width}] $y1 $near]} {
                        continue
                    }
                    if {$best eq "" || $dx + $dy < $best_distance} {
                        set best [list $row $column $x $y0 $orient]
                        set best_distance [expr {$dx + $dy}]
                    }
                }
            }
            if {$best ne ""} {
                lappend sites $best
            }
        }
    }
    return $sites
}

proc spare_name {row column kind} {
    return spare_${row}_${column}_$kind
}

# Insertion, before global placement
proc insert_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [spare_masters]
    set count 0
    set area 0.0
    foreach site [spare_sites] {
        lassign $site row column x y orient
        set nets [dict create]
        foreach level {low high} {
            dict set nets $level [odb::dbNet_create $block spare_${row}_${column}_$level]
        }
        dict for {kind cell} $masters {
            set inst [odb::dbInst_create $block $cell [spare_name $row $column $kind]]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$cell getWidth]}]
            if {$kind eq "tiehi"} {
                [$inst findITerm [lindex $::tie_high 1]] connect [dict get $nets high]
            } elseif {$kind eq "tielo"} {
                [$inst findITerm [lindex $::tie_low 1]] connect [dict get $nets low]
            } else {
                dict for {pin level} [dict get $::spare_ties $kind] {
                    [$inst findITerm $pin] connect [dict get $nets $level]
                }
            }
            $inst setDoNotTouch 1
            incr count
            set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
        }
        dict for {level net} $nets {
            $net setDoNotTouch 1
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {![$cell isBlock]} {
            set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
        }
    }
    puts [format "spare cells: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
        [expr {$count / [dict size $masters]}] $count $area [expr {100.0 * $area / $cell_area}] $cell_area]
}

# Check on the placed design
# Every group must still stand where it was inserted, with its masters, its tied inputs
# and its open outputs, out of the scan chains. The reach is the distance from every
# register to its nearest group.
proc check_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [spare_masters]
    set faults {}
    set groups {}
    foreach site [spare_sites] {
        lassign $site row column x y orient
        set group_x [expr {$x + [spare_group_width $masters] / 2}]
        dict for {kind cell} $masters {
            set name [spare_name $row $column $kind]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is missing"
                continue
            }
            if {[[$inst getMaster] getName] ne [$cell getName]} {
                lappend faults "$name is a [[$inst getMaster] getName]"
            }
            if {[$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
                lappend faults "$name moved or lost its firm, dont_touch status"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] && $kind ni {tiehi tielo} && $net ne "NULL"} {
                    lappend faults "$name/$pin drives [$net getName]"
                }
                if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${row}_${column}_* [$net getName]])} {
                    lappend faults "$name/$pin is not tied within its group"
                }
            }
            set x [expr {$x + [$cell getWidth]}]
        }
        set group_y [expr {$y + [[dict get $masters tielo] getHeight] / 2}]
        lappend groups [list [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]
    }
    if {[llength $faults] > 0} {
        error "spare cells: [llength $faults] faults, such as [lrange $faults 0 4]"
    }

    set manhattan {}
    set direct {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_s?df} $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best_manhattan ""
        set best_direct ""
        foreach group $groups {
            lassign $group group_x group_y
            set dx [expr {abs($x - $group_x)}]
            set dy [expr {abs($y - $group_y)}]
            if {$best_manhattan eq "" || $dx + $dy < $best_manhattan} {
                set best_manhattan [expr {$dx + $dy}]
            }
            if {$best_direct eq "" || hypot($dx, $dy) < $best_direct} {
                set best_direct [expr {hypot($dx, $dy)}]
            }
        }
        lappend manhattan $best_manhattan
        lappend direct $best_direct
    }
    set count [llength $direct]
    set manhattan [lsort -real $manhattan]
    set direct [lsort -real $direct]
    set index [expr {int(ceil(0.99 * $count)) - 1}]
    puts [format "spare cells: %d groups intact; reach from %d registers: straight line max %.0f um, 99th percentile %.0f um; Manhattan max %.0f um, 99th percentile %.0f um" \
        [llength $groups] $count [lindex $direct end] [lindex $direct $index] [lindex $manhattan end] [lindex $manhattan $index]]
}
