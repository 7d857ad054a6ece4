# Clock trees: clk_core spine, branches and skew schedule by hand, clusters by the tree builder

source flow/load_corners.tcl
set db [ord::get_db]
source $taps_script

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# A point on a macro moves to the nearer of the macro's lower and upper edges.
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 5 && $x < $x1 + 5 && $y > $y0 - 5 && $y < $y1 + 5} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 - 5 : $y1 + 5}]
        }
    }
    return $y
}

# Hand-placed clock buffers
# Each new buffer drives a net named after it with _out, since sign-off's timer leaves a
# net unannotated when it shares its name with an instance. Legalization comes once all
# stand.
set hand_insts {}
set hand_nets {}
proc clock_buffer {name master x y input} {
    set cell [$::db findMaster $master]
    set inst [odb::dbInst_create $::block $cell $name]
    set width [expr {[$cell getWidth] / double($::dbu)}]
    set y [clear_of_macros $x $y]
    $inst setLocation [expr {round(($x - $width / 2) * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::hand_insts $inst
    return $output
}

proc spine_buffer {name x y input} {
    set output [clock_buffer $name $::spine_cell $x $y $input]
    lappend ::hand_nets $output
    return $output
}

# A wire longer than spine_step gets repeaters on the way, along x first.
proc repeat_towards {name net x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {int(ceil($length / $::spine_step))}]
    for {set stage 1} {$stage < $segments} {incr stage} {
        set along [expr {$length * $stage / $segments}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - abs($x1 - $x0)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set net [spine_buffer ${name}_repeater_$stage $x $y $net]
    }
    return $net
}

# Root and spine
# The spine drops from the root buffer at the pin through the west channel to the
# shared band and runs east along it to the east strip. The corridor branch and the
# SRAM hub take the spine net that passes the corridor, and the east branch the last.
set root_net [[$block findBTerm clk_core] getNet]
set sinks [$root_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_y [expr {min($core_y1 - 10, max($core_y0, [$pin_box yMin] / double($dbu)))}]
set channel_x [expr {$core_x0 + $row_inset / 2}]
set spine_net [spine_buffer clk_core_root $channel_x $pin_y $root_net]

set drop [expr {$pin_y - $spine_y}]
set length [expr {$drop + $strip_x - $channel_x}]
set corridor_along [expr {$drop + $corridor_x - $channel_x}]
set segments [expr {max(1, int(ceil($length / $spine_step)))}]
set corridor_feed ""
for {set stage 1} {$stage <= $segments} {incr stage} {
    set along [expr {$length * $stage / $segments}]
    if {$corridor_feed eq "" && $along > $corridor_along} {
        set corridor_feed $spine_net
    }
    if {$along <= $drop} {
        set x $channel_x
        set y [expr {$pin_y - $along}]
    } else {
        set x [expr {$channel_x + $along - $drop}]
        set y $spine_y
    }
    set spine_net [spine_buffer clk_core_spine_$stage $x $y $spine_net]
}
if {$corridor_feed eq ""} {
    set corridor_feed $spine_net
}

# Branches
# The corridor branch feeds the west node of every band, the east branch the east nodes
# and the taps beside the rows. A west node feeds the taps over transform store 1, the
# corridor and transform store 0, an east node those over the delay buffer and in the
# east strip.
set corridor_branch [spine_buffer clk_core_corridor $corridor_x $spine_y $corridor_feed]
set east_branch $spine_net
set node_nets [dict create]
set node_feeds [dict create]
set node_places [dict create]
dict for {band y} $band_y {
    foreach {side x feed} [list west $corridor_x $corridor_branch east $strip_x $east_branch] {
        set name clk_core_node_${band}_$side
        set net [repeat_towards $name $feed $x $spine_y $x $y]
        dict set node_nets $name [spine_buffer $name $x $y $net]
        dict set node_feeds $name $net
        dict set node_places $name [list $x $y]
    }
}

# SRAM branches
# The hub beside the corridor branch feeds one branch a row of macros: each lane's row
# and the shared macros. A branch stands in its band beside the row's clock pins.
set sram_hub [spine_buffer clk_core_sram_hub [expr {$corridor_x + 20}] $spine_y $corridor_feed]
set sram_rows [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set row shared
    regexp {^u_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> row
    lassign [$iterm getAvgXY] found x y
    dict lappend sram_rows $row [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set sram_branches [dict create]
dict for {row pins} $sram_rows {
    set x [median [lmap pin $pins {lindex $pin 1}]]
    set y [median [lmap pin $pins {lindex $pin 2}]]
    set y [expr {$y + ($y > [dict get $band_y $row] ? -10 : 10)}]
    set name clk_core_srams_$row
    set net [repeat_towards $name $sram_hub [expr {$corridor_x + 20}] $spine_y $x $y]
    dict set sram_branches $row [spine_buffer $name $x $y $net]
}

# Clock gate groups
# A gate's registers are grouped by their nearest tap, and a group under
# group_min_registers joins the nearest other group within merge_reach. Farther away it
# stays a group of its own, because five registers across a row of macros stretched the
# tree of the group they joined to five levels and 0.5 ns more (run P10). A group over
# region_registers is cut in halves across its longer side, and each half is a region
# with its own region buffer.
proc split_region {loads} {
    if {[llength $loads] <= $::region_registers} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_region [lrange $sorted 0 [expr {$half - 1}]]] [split_region [lrange $sorted $half end]]
}

proc group_centre {loads} {
    list [median [lmap load $loads {lindex $load 1}]] [median [lmap load $loads {lindex $load 2}]]
}

set gates {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
        lappend gates [$iterm getInst]
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_plans {}
foreach gate $gates {
    set groups [dict create]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] eq $gate} {
            continue
        }
        lassign [inst_centre [$load getInst]] x y
        dict lappend groups [nearest_tap $x $y] [list $load $x $y]
    }

    while {[dict size $groups] > 1} {
        set merge ""
        foreach {key count} [lsort -integer -stride 2 -index 1 \
            [concat {*}[lmap {key loads} $groups {list $key [llength $loads]}]]] {
            if {$count >= $group_min_registers} {
                break
            }
            lassign [group_centre [dict get $groups $key]] centre_x centre_y
            set nearest ""
            dict for {other others} $groups {
                if {$other eq $key} {
                    continue
                }
                lassign [group_centre $others] other_x other_y
                set distance [expr {abs($other_x - $centre_x) + abs($other_y - $centre_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $other
                    set nearest_distance $distance
                }
            }
            if {$nearest_distance <= $merge_reach} {
                set merge [list $key $nearest]
                break
            }
        }
        if {$merge eq ""} {
            break
        }
        lassign $merge key nearest
        dict lappend groups $nearest {*}[dict get $groups $key]
        dict unset groups $key
    }
    lappend gate_plans [list $gate [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {key loads} $groups {list $key [llength $loads]}]]] $groups]
}

# Gate copies
# Every region gets its own copy of its gate at the region's centre, hung straight from
# the nearest node, so that no region waits behind the gate's weak output and a long
# wire. In release 1.1 a gate served all its regions through one buffer and repeaters,
# and its far regions arrived up to 0.4 ns after the near ones, which every other root
# was then delayed to meet (run F6). The gate itself serves its largest region, and a
# copy shares the gate's enable and test enable.
set gate_master [$db findMaster $clock_gate_cell]
set gate_copies {}
set gate_index 0
foreach plan $gate_plans {
    lassign $plan gate order groups
    set gated [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $gate} {
            $iterm disconnect
        }
    }
    set part 0
    foreach {key count} $order {
        foreach loads [split_region [dict get $groups $key]] {
            lassign [group_centre $loads] x y
            set y [clear_of_macros $x $y]
            if {[incr part] == 1} {
                set inst $gate
                set net $gated
            } else {
                set name clk_gate_copy_${gate_index}_${part}_$key
                set inst [odb::dbInst_create $block $gate_master $name]
                foreach pin {GATE SCE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block ${name}_out]
                $net setSigType CLOCK
                [$inst findITerm GCLK] connect $net
            }
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend hand_insts $inst
            lappend gate_copies [list $gate_index $inst $x $y $key $net $loads $part]
        }
    }
    puts [format "clock gate %d %s: %s" $gate_index [$gate getName] \
        [join [lmap {key count} $order {format "%s %d" $key $count}] {, }]]
    incr gate_index
}

# Copy feeds
# A node feeds its taps and the copies nearest it. Where it has too few free outputs,
# further node buffers take the rest of its copies, split west to east, each at its
# share's centre. They hang from the node's feed, so that every copy stays at the same
# depth. A feed counts the east strip's taps, which join the east branch later, and one
# with no output left gets a twin: a buffer of its driver's cell beside the driver, on
# the same input. In run F9 the east branch drove 10 and two nodes 9, because the strip
# taps came after the count and further buffers hung from a full feed's node.
set node_copies [dict create]
foreach copy $gate_copies {
    lassign $copy index inst x y
    set nearest ""
    dict for {name place} $node_places {
        lassign $place node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    dict lappend node_copies $nearest $copy
}
set node_taps [dict create]
set strip_taps 0
foreach tap $taps {
    lassign $tap name x y band
    if {$band eq "strip"} {
        incr strip_taps
        continue
    }
    set column [lindex [split $name _] end]
    dict lappend node_taps clk_core_node_${band}_[expr {$column < 3 ? "west" : "east"}] $name
}

set feed_reserved [dict create [$east_branch getName] $strip_taps]
proc feed_loads {net} {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[dict exists $::feed_reserved [$net getName]]} {
        incr loads [dict get $::feed_reserved [$net getName]]
    }
    return $loads
}

set feed_twins [dict create]
proc open_feed {feed} {
    set candidates [list $feed]
    if {[dict exists $::feed_twins [$feed getName]]} {
        lappend candidates {*}[dict get $::feed_twins [$feed getName]]
    }
    foreach net $candidates {
        if {[feed_loads $net] < $::clock_fanout} {
            return $net
        }
    }
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set input [[$driver findITerm A] getNet]
    if {[feed_loads $input] >= $::clock_fanout} {
        error "[$driver getName] has no free output on its feed [$input getName] for a twin"
    }
    lassign [inst_centre $driver] x
    lassign [$driver getLocation] left bottom
    set name [$driver getName]_twin_[llength $candidates]
    set net [clock_buffer $name [[$driver getMaster] getName] $x [expr {$bottom / double($::dbu)}] $input]
    lappend ::hand_nets $net
    dict lappend ::feed_twins [$feed getName] $net
    puts "[$feed getName] is full: twin $name"
    return $net
}

set extra_nodes 0
dict for {node copies} $node_copies {
    lassign [dict get $node_places $node] node_x node_y
    set free [expr {$clock_fanout - [llength [dict get $node_taps $node]]}]
    set copies [lsort -command {apply {{a b} {
        expr {abs([lindex $a 2] - $::node_x) < abs([lindex $b 2] - $::node_x) ? -1 : 1}
    }}} $copies]
    foreach copy [lrange $copies 0 [expr {$free - 1}]] {
        [[lindex $copy 1] findITerm CLK] connect [dict get $node_nets $node]
    }
    set rest [lsort -real -index 2 [lrange $copies $free end]]
    if {[llength $rest] == 0} {
        continue
    }
    set count [expr {int(ceil([llength $rest] / double($clock_fanout)))}]
    set size [expr {int(ceil([llength $rest] / double($count)))}]
    for {set first 0} {$first < [llength $rest]} {incr first $size} {
        set share [lrange $rest $first [expr {$first + $size - 1}]]
        set x [median [lmap copy $share {lindex $copy 2}]]
        set feed [open_feed [dict get $node_feeds $node]]
        set net [spine_buffer ${node}_[incr extra_nodes] $x $node_y $feed]
        foreach copy $share {
            [[lindex $copy 1] findITerm CLK] connect $net
        }
    }
}

# Cluster roots
# A cluster root is a net that the tree builder grows. Each has its clock, its kind (a
# tap or a gate region is main) and the input pin in front of which the skew schedule
# puts its delay buffers.
set cluster_roots [dict create]
proc add_root {net clock kind input} {
    dict set ::cluster_roots [$net getName] [dict create clock $clock kind $kind input $input]
}

# Taps
set tap_nets [dict create]
foreach tap $taps {
    lassign $tap name x y band
    if {$band eq "strip"} {
        set feed $east_branch
    } else {
        set column [lindex [split $name _] end]
        set feed [dict get $node_nets clk_core_node_${band}_[expr {$column < 3 ? "west" : "east"}]]
    }
    set net [clock_buffer clk_core_tap_$name $spine_cell $x $y $feed]
    dict set tap_nets $name $net
    add_root $net clk_core main [[$block findInst clk_core_tap_$name] findITerm A]
}

# SRAM clock pins
set sram_pins {}
dict for {row pins} $sram_rows {
    foreach pin $pins {
        [lindex $pin 0] connect [dict get $sram_branches $row]
        lappend sram_pins [lindex $pin 0]
    }
}

# Gate regions
# Each copy drives the region buffer beside it, under which the tree builder grows a
# cluster.
foreach copy $gate_copies {
    lassign $copy index inst x y key gated loads part
    set name clk_core_gate_${index}_${part}_$key
    set net [clock_buffer $name $region_cell $x $y $gated]
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    add_root $net clk_core main [[$block findInst $name] findITerm A]
}
puts "clk_core: [llength $gate_copies] gate regions on [llength $gates] clock gates, $extra_nodes further node buffers"

# Ungated registers onto the taps
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
        continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    $iterm connect [dict get $tap_nets [nearest_tap $x $y]]
}

# A tap that no ungated register chose is taken out again
dict for {name net} $tap_nets {
    if {[llength [$net getITerms]] > 1} {
        continue
    }
    set inst [$block findInst clk_core_tap_$name]
    set hand_insts [lsearch -all -inline -not -exact $hand_insts $inst]
    dict unset cluster_roots [$net getName]
    dict unset tap_nets $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    puts "tap $name has no register and is removed"
}
puts "clk_core: [llength $sinks] sinks, [llength $sram_pins] SRAM clock pins, [llength $gates] clock gates"
dict for {name net} $tap_nets {
    puts [format "  tap %-12s %5d loads" $name [llength [$net getITerms]]]
}

# clk_adc
# The ADC registers and the FIFO's write side sit in the east strip beside the pin, so
# a root buffer at the pin feeds one tap at the middle of its registers.
set adc_net [[$block findBTerm clk_adc] getNet]
set adc_sinks [$adc_net getITerms]
foreach iterm $adc_sinks {
    $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm clk_adc] getBPins] 0] getBBox]
set adc_y [expr {[$pin_box yMin] / double($dbu)}]
set adc_root [spine_buffer clk_adc_root [expr {$core_x1 - 10}] $adc_y $adc_net]
set places [lmap iterm $adc_sinks {inst_centre [$iterm getInst]}]
set adc_tap [clock_buffer clk_adc_tap $spine_cell [median [lmap place $places {lindex $place 0}]] \
    [median [lmap place $places {lindex $place 1}]] $adc_root]
add_root $adc_tap clk_adc main [[$block findInst clk_adc_tap] findITerm A]
foreach iterm $adc_sinks {
    $iterm connect $adc_tap
}
puts [format "clk_adc: %d sinks, tap at %.0f %.0f" [llength $adc_sinks] \
    [median [lmap place $places {lindex $place 0}]] [median [lmap place $places {lindex $place 1}]]]

# Hold the hand-placed cells
# They are legalized once, then fixed and left alone by every later step. The long nets
# between them get double width and spacing on Metal4 and Metal5.
proc hold_hand_cells {} {
    global_connect
    detailed_placement
    foreach inst $::hand_insts {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    foreach net $::hand_nets {
        $net setDoNotTouch 1
    }
}
hold_hand_cells
create_ndr -name clock_spine -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $hand_nets {
    assign_ndr -ndr clock_spine -net [$net getName]
    set_net_routing -layers $spine_layers [get_nets [$net getName]]
}

# Clusters
clock_tree_synthesis -clk_nets [concat [dict keys $cluster_roots] pclk] -buf_list $clock_cells \
    -sink_clustering_size $clock_fanout -max_skew $cluster_skew \
    -distance_between_buffers $cluster_buffer_distance

# The tree builder leaves a root with a few registers unbuilt, and may hang more first
# level buffers on a root than the fanout limit allows. A root that drives too many
# loads gets them split among buffers by position, the strongest for buffer loads.
foreach name [dict keys $cluster_roots] {
    set loads [lmap iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        lassign [inst_centre [$iterm getInst]] x y
        list $iterm $x $y
    }]
    if {[llength $loads] <= $clock_fanout} {
        continue
    }
    set loads [lsort -real -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / double($clock_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins [lmap load $group {sta::db_to_sta_pin [lindex $load 0]}]
        set x [median [lmap load $group {lindex $load 1}]]
        set y [median [lmap load $group {lindex $load 2}]]
        set base [regsub -all {[^A-Za-z0-9_]+} $name _]
        set cell $leaf_cell
        if {[lsearch -glob [lmap load $group {[[[lindex $load 0] getInst] getMaster] getName}] sg13g2_buf_*] >= 0} {
            set cell $spine_cell
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
            -buffer_name ${base}_leaf -net_name ${base}_leaf_net
    }
}

# Cluster buffer sizes
# The tree builder picks its cells for delay, and hung eight flops on an sg13g2_buf_8 at
# nearly every leaf, which took 19 mW of the 41 mW of clock power in release 1.1 (run
# F6). Every level of a cluster now gets the smallest cell that keeps the output slew
# of all its buffers at the slow corner within cluster_slew. The lowest levels go
# first, so that each level sees the final input pins below it, and one cell for a
# whole level keeps the cluster's skew. The clk_adc cluster keeps the tree builder's cells:
# it toggles at 8 MHz, and sized down it came to 1.43 ns of its 1.5 ns (run F8a).
proc cluster_levels {net height_var} {
    upvar $height_var heights
    set height -1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set below [cluster_levels [[$inst findITerm X] getNet] heights]
        dict set heights $inst $below
        set height [expr {max($height, $below)}]
    }
    return [expr {$height + 1}]
}

estimate_parasitics -placement
set cluster_masters [lmap cell $clock_cells {$db findMaster $cell}]
set levels [dict create]
foreach name [dict keys $cluster_roots] {
    if {[dict get $cluster_roots $name clock] ne "clk_core"} {
        continue
    }
    set heights [dict create]
    cluster_levels [$block findNet $name] heights
    dict for {inst height} $heights {
        dict lappend levels [list $height $name] $inst
    }
}
set resized [dict create]
foreach key [lsort -integer -index 0 [dict keys $levels]] {
    set insts [dict get $levels $key]
    foreach master $cluster_masters {
        foreach inst $insts {
            if {[[$inst getMaster] getName] ne [$master getName]} {
                replace_cell [get_cells [$inst getName]] [$master getName]
            }
        }
        set worst [tcl::mathfunc::max {*}[lmap inst $insts {
            get_property [sta::db_to_sta_pin [$inst findITerm X]] slew_max
        }]]
        if {$worst <= $cluster_slew} {
            break
        }
    }
    dict incr resized [$master getName] [llength $insts]
}
puts "cluster buffers by cell: $resized"

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Skew schedule
# Registers below a net, through the buffers of the tree, up to the next cluster root
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {![dict exists $::cluster_roots [$output getName]]} {
                lappend found {*}[registers_below $output]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
    }
    expr {$total / [llength $iterms]}
}

# Delay buffers in front of one input pin, placed beside it
set delay_count 0
proc add_delay {iterm count} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($::dbu)}]
    set y [expr {$y / double($::dbu)}]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    for {set stage 1} {$stage <= $count} {incr stage} {
        set net [clock_buffer clk_delay_$::delay_count $::delay_cell [expr {$x - 4 * $stage}] $y $net]
        incr ::delay_count
    }
    $iterm connect $net
}

# The delay buffer right in front of one input pin, taken out again
proc remove_delay {iterm} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || ![string match clk_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    set ::hand_insts [lsearch -all -inline -not -exact $::hand_insts $driver]
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    $input setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input
    return 1
}

# Latest regions
# Before balancing, every cluster root later than the speedup_quantile of the large
# roots' mean arrivals gets one cell size more at each level of its cluster, so that
# the target, and with it the insertion delay, comes down instead of every other root
# being delayed to meet it. The roots are read once on global routes.
global_route -allow_congestion
estimate_parasitics -global_routing
set root_means [dict create]
set large_means {}
dict for {name root} $cluster_roots {
    if {[dict get $root clock] ne "clk_core"} {
        continue
    }
    set registers [registers_below [$block findNet $name]]
    set mean [mean_arrival $registers]
    dict set root_means $name $mean
    if {[llength $registers] >= $balance_min_registers} {
        lappend large_means $mean
    }
}
set large_means [lsort -real $large_means]
set threshold [lindex $large_means [expr {int($speedup_quantile * ([llength $large_means] - 1))}]]
set faster 0
dict for {name mean} $root_means {
    if {$mean <= $threshold} {
        continue
    }
    set heights [dict create]
    cluster_levels [$block findNet $name] heights
    foreach inst [dict keys $heights] {
        set index [lsearch -exact $clock_cells [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $clock_cells] - 1} {
            replace_cell [get_cells [$inst getName]] [lindex $clock_cells [incr index]]
        }
    }
    incr faster
}
puts [format "latest regions: %d roots later than %.3f ns get larger cluster cells" $faster $threshold]

# Each round reads the arrivals on global routes. The target of a clock is the mean
# arrival of its latest tap or main gate region of balance_min_registers or more in the
# first round. Every cluster root whose registers arrive more than balance_step before
# it gets delay buffers, and then every SRAM clock pin that arrives early against the
# mean arrival of the clk_core registers plus sram_offset_aim, and an SRAM clock pin
# that arrives late loses the delay buffer in front of it. The last round moves only
# the SRAMs, against the mean that the others have settled on. A small region
# later than the target stays as it is.
# delay_stage is the delay of one buffer in the chain, taken high so that the rounds
# approach the target from below.
set delay_stage 0.12
set latest [dict create]
set target [dict create]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    global_route -allow_congestion
    estimate_parasitics -global_routing

    set means [dict create]
    set register_total 0.0
    set register_count 0
    dict for {name root} $cluster_roots {
        set clock [dict get $root clock]
        set registers [registers_below [$block findNet $name]]
        if {[llength $registers] == 0} {
            error "cluster root $name drives no register"
        }
        set mean [mean_arrival $registers]
        if {![string is double -strict $mean] || abs($mean) > 1e6} {
            error "no clock arrival below cluster root $name ($mean)"
        }
        dict set means $name $mean
        if {$round == 1 && [dict get $root kind] eq "main"} {
            set size [expr {[llength $registers] >= $balance_min_registers ? "large" : "small"}]
            if {![dict exists $latest $clock $size] || $mean > [dict get $latest $clock $size]} {
                dict set latest $clock $size $mean
            }
        }
        if {$clock eq "clk_core"} {
            set register_total [expr {$register_total + $mean * [llength $registers]}]
            incr register_count [llength $registers]
        }
    }
    if {$round == 1} {
        dict for {clock sizes} $latest {
            dict set target $clock [expr {[dict exists $sizes large] ? [dict get $sizes large] : [dict get $sizes small]}]
        }
    }
    set core_mean [expr {$register_total / $register_count}]
    set sram_target [expr {$core_mean + $sram_offset_aim}]

    set added 0
    dict for {name mean} $means {
        set gap [expr {[dict get $target [dict get $cluster_roots $name clock]] - $mean}]
        if {$gap > $balance_step && $round < $balance_rounds} {
            add_delay [dict get $cluster_roots $name input] [expr {max(1, int($gap / $delay_stage))}]
            incr added
        }
    }
    set sram_offsets {}
    foreach pin $sram_pins {
        set arrival [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at [[$pin getInst] getName]"
        }
        lappend sram_offsets [format %.3f [expr {$arrival - $core_mean}]]
        set gap [expr {$sram_target - $arrival}]
        if {$gap > $balance_step} {
            add_delay $pin [expr {max(1, int($gap / $delay_stage))}]
            incr added
        } elseif {$gap < -$balance_step && [remove_delay $pin]} {
            incr added
        }
    }
    puts [format "balance round %d: clk_core mean %.3f, target %.3f, clk_adc target %.3f, %d inputs delayed" \
        $round $core_mean [dict get $target clk_core] [dict get $target clk_adc] $added]
    puts "  SRAM offsets: $sram_offsets"
    foreach {name mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 15] {
        puts [format "  %-32s %4d registers, mean %.3f" $name [llength [registers_below [$block findNet $name]]] $mean]
    }
    if {$added == 0} {
        break
    }
    hold_hand_cells
}

global_route -allow_congestion
estimate_parasitics -global_routing
report_corners 5_cts_tree

# Timing repair at both corners and in both modes
# The constraints are read again, since their port budgets count from the mean clock
# arrival, which the skew schedule has moved. The SRAM data and address pins need a
# long hold, so their clock pins get a hold uncertainty of hold_sram_margin on top of
# the clock's for this repair alone, and the delay cells, barred everywhere else, are
# free for hold repair. The registers behind input ports get hold_port_margin, because
# sign-off chooses its own reference register for the port budgets, whose arrival at
# the fast corner was up to 0.15 ns off the one chosen here. Repair reads global routes, because placement estimates price
# the long clock nets far above what they route to.
global_route -start_incremental
read_constraints
set port_registers [port_register_clock_pins]
set_hold_uncertainty [expr {$hold_uncertainty + $hold_port_margin}] $port_registers
set_hold_uncertainty [expr {$hold_uncertainty + $hold_sram_margin}] [sram_clock_pins]
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
remove_loadless_cells
detailed_placement
check_placement
global_route -end_incremental
set_hold_uncertainty $hold_uncertainty [concat $port_registers [sram_clock_pins]]

estimate_parasitics -global_routing
report_corners 5_cts
save_stage 5_cts
