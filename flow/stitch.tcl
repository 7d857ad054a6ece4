# Scan chain stitching by location, after the first global placement

source $taps_script

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Clock source of a flop: the clock port, and the clock gate nearest the flop if any
set clock_sources [dict create]
proc clock_source {net} {
    if {[dict exists $::clock_sources [$net getName]]} {
        return [dict get $::clock_sources [$net getName]]
    }
    set start [$net getName]
    set gate ""
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net $start passes [[$inst getMaster] getName] [$inst getName]"
        }
    }
    set source [list [[lindex [$net getBTerms] 0] getName] $gate]
    dict set ::clock_sources $start $source
    return $source
}

# Scan flops by clock branch
# A gated flop's branch is its clock gate, and an ungated flop's branch is its tap.
set branches [dict create]
set branch_clock [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$gate ne ""} {
        set branch $gate
    } else {
        set branch "$clock tap [nearest_tap $x $y]"
    }
    dict lappend branches $branch [list $inst $x $y]
    dict set branch_clock $branch $clock
}

# Path through one branch
# Horizontal strips, alternately west to east and east to west, give the first path,
# and 2-opt moves within a short window then take out its crossings.
set strip_factor 1.3
set untangle_window 12

proc strip_order {flops} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set area [expr {([tcl::mathfunc::max {*}$xs] - $x0 + 1.0) * ([tcl::mathfunc::max {*}$ys] - $y0 + 1.0)}]
    set strip [expr {$::strip_factor * sqrt($area / [llength $flops])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(($y - $y0) / $strip)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc untangle {path} {
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set last [expr {min($count - 1, $i + $::untangle_window)}]
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                set a [lindex $path $i]
                set b [lindex $path [expr {$i + 1}]]
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
                    set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
                    set improved 1
                }
            }
        }
    }
    return $path
}

set branch_paths [dict create]
dict for {branch flops} $branches {
    dict set branch_paths $branch [untangle [strip_order $flops]]
}

# A flop that feeds one other flop and nothing else may be a synchronizer stage, and a
# chain must not end on one, because the scan output would then tap the crossing.
proc shift_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"}
}

# Drives a scan output port from a net, in place of the tie cell behind it
proc drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set port_net [$bterm getNet]
    set input ""
    set source $port_net
    set driver [driver_of $source]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set source [$input getNet]
        set driver [driver_of $source]
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $::tie_low 0]} {
        error "$port is not tied low"
    }
    if {$input ne ""} {
        $input disconnect
        $input connect $net
    } else {
        $bterm disconnect
        $bterm connect $net
    }
    if {[llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $source
    }
}

# Chains by clock: the first chain and the number of chains
set chain_plan {
    clk_core 0 16
    clk_adc  16 1
    pclk     17 1
}

set table [open $out/scan_chains.tsv w]
puts $table "chain\tposition\tclock\tbranch\tx\ty\tinstance"
foreach {clock first count} $chain_plan {

    # Branches in turn, each entered at its end nearer the last flop
    # The ungated taps follow one another, and a gate's branch shorter than half a chain
    # is followed by a longer one where any is left, so that a chain changes branch at most
    # twice (six gates of release 1.2 hold fewer flops than a chain).
    set at [[lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0] getBBox]
    set here [list {} [expr {([$at xMin] + [$at xMax]) / 2.0 / $dbu}] [expr {([$at yMin] + [$at yMax]) / 2.0 / $dbu}]]
    set left [dict keys [dict filter $branch_clock value $clock]]
    set chain_length [expr {[llength [concat {*}[lmap branch $left {dict get $branch_paths $branch}]]] / double($count)}]
    set order {}
    set last ""
    while {[llength $left] > 0} {
        set choices $left
        if {[string match "$clock tap *" $last]} {
            set taps [lsearch -all -inline -glob $left "$clock tap *"]
            if {[llength $taps] > 0} {
                set choices $taps
            }
        } elseif {$last ne "" && [llength [dict get $branch_paths $last]] < $chain_length / 2} {
            set long [lmap branch $left {
                expr {[llength [dict get $branch_paths $branch]] >= $chain_length / 2 || [string match "$clock tap *" $branch] ? $branch : [continue]}
            }]
            if {[llength $long] > 0} {
                set choices $long
            }
        }
        set best ""
        foreach branch $choices {
            set path [dict get $branch_paths $branch]
            foreach end {0 end} {
                set gap [distance $here [lindex $path $end]]
                if {$best eq "" || $gap < $best_gap} {
                    lassign [list $branch $end $gap] best best_end best_gap
                }
            }
        }
        set path [dict get $branch_paths $best]
        if {$best_end eq "end"} {
            set path [lreverse $path]
        }
        foreach flop $path {
            lappend order [concat $flop [list $best]]
        }
        set here [lindex $path end]
        set last $best
        set left [lsearch -all -inline -exact -not $left $best]
    }

    # Equal cuts, so chain lengths differ by one flop at most
    set total [llength $order]
    if {$total < $count} {
        error "$total scan flops on $clock for $count chains"
    }
    for {set index 0} {$index < $count} {incr index} {
        set chain [expr {$first + $index}]
        set flops [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

        # The last flop moves to the end of the chain if the one there is a shift stage
        set end [expr {[llength $flops] - 1}]
        while {$end >= 0 && [shift_stage [lindex $flops $end 0]]} {
            incr end -1
        }
        if {$end < 0} {
            error "chain $chain has no flop that can end it"
        }
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

        # Links
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set hops 0
        set wire 0.0
        set position 0
        foreach flop $flops {
            lassign $flop inst x y branch
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$position > 0} {
                if {$branch ne $last_branch} {
                    incr hops
                }
                set wire [expr {$wire + [distance $last_flop $flop]}]
            }
            puts $table [join [list $chain $position $clock $branch [format %.2f $x] [format %.2f $y] [$inst getName]] \t]
            lassign [list $branch $flop] last_branch last_flop
            incr position
        }
        drive_port "scan_out\[$chain\]" $previous

        puts [format "scan chain %2d: %4d flops on %s, %d hops between branches, %.1f mm between flops, ends on %s" \
            $chain [llength $flops] $clock $hops [expr {$wire / 1000}] [[lindex $flops end 0] getName]]
    }
}
close $table
