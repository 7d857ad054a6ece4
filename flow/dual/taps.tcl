# Clock taps of the dual-lane floorplan, found from the placed macros
# Every band has a row of taps: over the middle of transform store 1, where the two
# stores meet, over the middle of transform store 0, and twice in the east strip. The
# spine runs along the shared band above the shared macros, the west branch leaves it
# over transform store 1, where the delay rows are open, and the east branch east of the
# shared macros. A register belongs to its
# nearest tap, which the scan chains and the clock tree share as its branch.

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
if {[dict size $lane_rows] != 2 || [llength $shared_boxes] != 3} {
    error "the taps are laid out for two lanes and three shared macros"
}

# Columns and bands
proc row_box {lane role} {
    dict get $::lane_rows $lane $role
}
set row_x1 [lindex [row_box 0 tstore0] 2]
set tap_columns [list \
    [expr {([lindex [row_box 0 tstore1] 0] + [lindex [row_box 0 tstore1] 2]) / 2}] \
    [expr {([lindex [row_box 0 tstore1] 2] + [lindex [row_box 0 tstore0] 0]) / 2}] \
    [expr {([lindex [row_box 0 tstore0] 0] + $row_x1) / 2}] \
    [expr {$row_x1 + ($core_x1 - $row_x1) / 4}] \
    [expr {$row_x1 + 3 * ($core_x1 - $row_x1) / 4}]]
set corridor_x [lindex $tap_columns 0]

# The east branch leaves the spine east of the shared macros, which reach into the strip.
set shared_x1 [tcl::mathfunc::max {*}[lmap box $shared_boxes {lindex $box 2}]]
set strip_x [expr {(max($row_x1, $shared_x1) + $core_x1) / 2}]

set shared_y1 [tcl::mathfunc::max {*}[lmap box $shared_boxes {lindex $box 3}]]
set band_y [dict create]
dict set band_y 0 [expr {([lindex [row_box 0 tstore1] 3] + [lindex [row_box 0 delay] 1]) / 2}]
dict set band_y 1 [expr {([lindex [row_box 1 delay] 3] + [lindex [row_box 1 tstore1] 1]) / 2}]
set spine_y [expr {($shared_y1 + [lindex [row_box 1 delay] 1]) / 2}]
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
