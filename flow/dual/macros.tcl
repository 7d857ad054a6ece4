# Macro placement of the dual-lane derivative, by instance name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs
set lane_macros [dict create]
set shared_macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    # Layout names escape the brackets of the generate loop (u_lane\[0\].)
    if {[regexp {^u_lane\\?\[(\d+)\\?\]\..*\mu_(delay|tstore0|tstore1)\.u_macro$} $name -> lane role]} {
        dict set lane_macros $lane $role $inst
    } elseif {[regexp {^u_(quality|seq|survey)\..*\mu_(table|twiddle|power)\.u_macro$} $name -> unit role]} {
        dict set shared_macros $role $inst
    } else {
        error "no place in the floorplan for the macro $name"
    }
}
if {[dict size $shared_macros] != 3 || [dict size $lane_macros] != $lanes || $lanes != 2} {
    error "expected 3 shared macros and 2 lanes, found [dict keys $shared_macros] and lanes [dict keys $lane_macros]"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macro origins go on the signal track grid, which starts at the core corner.
proc place_sram {inst x y orientation} {
    lassign $::signal_track_pitch x_pitch y_pitch
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $x_pitch) * $x_pitch}]
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $y_pitch) * $y_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Rows from south to north
# Lane 0's stores face north and its delay buffer south, lane 1's the other way round,
# so each lane's band lies between the pin edges of its three macros.
lassign [macro_size [dict get $lane_macros 0 tstore1]] row_width row_height
set row_y [dict create]
dict set row_y stores0 [expr {$core_y0 + $edge_gap}]
dict set row_y delay0 [expr {[dict get $row_y stores0] + $row_height + $lane_band}]
dict set row_y stores1 [expr {$core_y1 - $edge_gap - $row_height}]
dict set row_y delay1 [expr {[dict get $row_y stores1] - $lane_band - $row_height}]
set shared_y0 [expr {[dict get $row_y delay0] + $row_height}]
set shared_y1 [dict get $row_y delay1]

# Columns, west to east
# The delay buffer stands under transform store 0, and the east strip follows the rows.
set column_x [dict create \
    tstore1 [expr {$core_x0 + $row_inset}] \
    tstore0 [expr {$core_x0 + $row_inset + $row_width + $macro_spacing}]]
dict set column_x delay [dict get $column_x tstore0]
set row_x1 [expr {[dict get $column_x tstore0] + $row_width}]
if {$core_x1 - $row_x1 < $min_channel} {
    error "the rows end [format %.1f [expr {$core_x1 - $row_x1}]] um from the core's east edge"
}

foreach {lane stores delay} {0 MX R0 1 R0 MX} {
    set roles [dict get $lane_macros $lane]
    foreach role {tstore1 tstore0} {
        place_sram [dict get $roles $role] [dict get $column_x $role] [dict get $row_y stores$lane] $stores
    }
    place_sram [dict get $roles delay] [dict get $column_x delay] [dict get $row_y delay$lane] $delay
}

# Shared band
# The twiddle table, the power store and the quality table stand at the bottom of the
# band, macro_spacing above lane 0's delay buffer, from its west edge eastwards, pins
# north. Their logic then lies between them and lane 1's delay buffer and in the open
# field east of it, on one side of the row. West of them the band stays open to both
# delay rows' openings.
set shared_x [dict get $column_x delay]
set shared_boxes {}
foreach role {twiddle power table} gap [concat $shared_gaps 0] {
    set inst [dict get $shared_macros $role]
    lassign [macro_size $inst] width height
    place_sram $inst $shared_x [expr {$shared_y0 + $macro_spacing}] MX
    set box [$inst getBBox]
    lappend shared_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set shared_x [expr {$shared_x + $width + $gap}]
}
set shared_x1 [lindex $shared_boxes end 2]

# The gaps between the shared macros are routing channels, so no cell goes into them.
foreach west [lrange $shared_boxes 0 end-1] east [lrange $shared_boxes 1 end] {
    set y1 [expr {max([lindex $west 3], [lindex $east 3])}]
    odb::dbBlockage_create $block [expr {round([lindex $west 2] * $dbu)}] [expr {round($shared_y0 * $dbu)}] \
        [expr {round([lindex $east 0] * $dbu)}] [expr {round($y1 * $dbu)}]
}
if {$core_x1 - $shared_x1 < $min_channel} {
    error "the shared macros end [format %.1f [expr {$core_x1 - $shared_x1}]] um from the core's east edge"
}
if {$shared_y1 - $shared_y0 < [lindex [macro_size [dict get $shared_macros power]] 1] + $min_channel} {
    error "the shared band is [format %.1f [expr {$shared_y1 - $shared_y0}]] um high, too low for the power store"
}
puts [format "rows at %s, shared band %.2f to %.2f um, opening west of %.2f um, east strip from %.2f um" \
    $row_y $shared_y0 $shared_y1 [dict get $column_x delay] $row_x1]

