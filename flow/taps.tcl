# Clock taps of the floorplan, found from the placed macros
# Every band has a row of taps: over the middle of transform store 1, the corridor,
# transform store 0 and the delay buffer, and in the east strip. The east strip also
# has a tap beside each pair of rows. A register belongs to its nearest tap, which the
# scan chains and the clock tree share as its branch.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

# Macros by role
set macro_boxes {}
set lane_rows [dict create]
set shared_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    lappend macro_boxes $box
    if {[regexp {^u_lane\\?\[(\d+)\\?\]\..*\mu_(delay|tstore0|tstore1)\.u_macro$} [$inst getName] -> lane role]} {
        dict set lane_rows $lane $role $box
    } else {
        lappend shared_boxes $box
    }
}
if {[dict size $lane_rows] != 4 || [llength $shared_boxes] != 3} {
    error "the taps are laid out for four lane rows and three shared macros"
}

# Columns and bands
proc row_box {lane role} {
    dict get $::lane_rows $lane $role
}
set corridor_x0 [lindex [row_box 0 tstore1] 2]
set corridor_x1 [lindex [row_box 0 tstore0] 0]
set strip_x0 [lindex [row_box 0 delay] 2]
set tap_columns [list \
    [expr {([lindex [row_box 0 tstore1] 0] + $corridor_x0) / 2}] \
    [expr {($corridor_x0 + $corridor_x1) / 2}] \
    [expr {($corridor_x1 + [lindex [row_box 0 tstore0] 2]) / 2}] \
    [expr {([lindex [row_box 0 delay] 0] + $strip_x0) / 2}] \
    [expr {($strip_x0 + $core_x1) / 2}]]
set corridor_x [lindex $tap_columns 1]
set strip_x [lindex $tap_columns end]

set shared_y0 [tcl::mathfunc::min {*}[lmap box $shared_boxes {lindex $box 1}]]
set band_y [dict create]
dict set band_y 0 [expr {($core_y0 + [lindex [row_box 0 tstore1] 1]) / 2}]
dict set band_y 1 [expr {[lindex [row_box 1 tstore1] 3] + $lane_band / 2}]
dict set band_y 2 [expr {[lindex [row_box 2 tstore1] 1] - $lane_band / 2}]
dict set band_y 3 [expr {([lindex [row_box 3 tstore1] 3] + $core_y1) / 2}]
set spine_y [expr {([lindex [row_box 1 tstore1] 3] + $lane_band + $shared_y0) / 2}]
dict set band_y shared $spine_y

# Taps: name, x, y, band
set taps {}
dict for {band y} $band_y {
    set index 0
    foreach x $tap_columns {
        lappend taps [list ${band}_$index $x $y $band]
        incr index
    }
}
lappend taps [list rows01_strip $strip_x [expr {([lindex [row_box 0 tstore1] 1] + [lindex [row_box 1 tstore1] 3]) / 2}] strip]
lappend taps [list rows23_strip $strip_x [expr {([lindex [row_box 2 tstore1] 1] + [lindex [row_box 3 tstore1] 3]) / 2}] strip]

proc nearest_tap {x y} {
    set best ""
    foreach tap $::taps {
        lassign $tap name tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}
