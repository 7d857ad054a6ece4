# Hand-off views of the routed block: Liberty model of one corner, LEF abstract

source flow/kit.tcl
# Settings of the level: the four-lane block's, unless the make include of another
# level names its own file
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set views $::env(VIEW_DIR)
set final $::env(FINAL_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $kit_corner] {
    read_liberty $lib
}
read_def $final/$design.def

# The constraints leave out the input driver for a model, so the top applies its own.
set ::clock_tree_built 1
set ::hand_off_model 1
read_sdc $::env(SDC_FUNC)
read_spef $final/${design}_$corner.spef

# Each corner is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output and hides hold misses at the top.
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner ne "slow"} {
    exit 0
}

# LEF abstract
# The block fills Metal1 to Metal5 densely and TopMetal1 with its straps, so those layers
# are obstructed over the whole die except the pin shapes, which the top reaches from
# outside. TopMetal2 holds only the supply straps, which are the block's supply pins, so
# it gets no obstruction: the top's grid must join the straps there. The tool's own
# obstructions with -bloat_occupied_layers also cover TopMetal2 and every pin.
set abstract $views/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract.raw
set channel [open $abstract.raw]
set text [read $channel]
close $channel
file delete $abstract.raw

set obstruction_start [string first "\n  OBS\n" $text]
if {$obstruction_start < 0 || ![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    puts "ERROR $abstract.raw has no SIZE or OBS section"
    exit 1
}
set pins_text [string range $text 0 $obstruction_start]
set pin_rects {}
set layer ""
foreach line [split $pins_text "\n"] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        continue
    }
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict lappend pin_rects $layer [list $x1 $y1 $x2 $y2]
    }
}

# The die less the given rectangles, as rectangles in horizontal slabs
proc die_less {width height holes} {
    set ys [lsort -real -unique [concat 0 $height {*}[lmap hole $holes {lindex $hole 1}] \
                                     {*}[lmap hole $holes {lindex $hole 3}]]]
    set rects {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set cuts [lsort -real -index 0 [lmap hole $holes {
            lassign $hole x1 y1 x2 y2
            if {$y1 > $bottom || $y2 < $top} continue
            list $x1 $x2
        }]]
        set x 0.0
        foreach cut [concat $cuts [list [list $width $width]]] {
            lassign $cut x1 x2
            if {$x1 > $x} {
                lappend rects [format "%.3f %.3f %.3f %.3f" $x $bottom $x1 $top]
            }
            set x [expr {max($x, $x2)}]
        }
    }
    return $rects
}

set obstructions [list "  OBS"]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set holes [expr {[dict exists $pin_rects $layer] ? [dict get $pin_rects $layer] : {}}]
    lappend obstructions "    LAYER $layer ;"
    foreach rect [die_less $width $height $holes] {
        lappend obstructions "     RECT  $rect ;"
    }
}
lappend obstructions "  END" "END $design" "END LIBRARY"

set channel [open $abstract w]
puts -nonewline $channel $pins_text
puts $channel [join $obstructions "\n"]
close $channel
