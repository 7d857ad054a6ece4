# Macro placement by instance name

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
    } elseif {[regexp {^u_(quality\.u_table|seq\.u_twiddle|survey\.u_power)\.u_macro$} $name -> role]} {
        dict set shared_macros [lindex [split $role .] end] $inst
    } else {
        error "no place in the floorplan for the macro $name"
    }
}
if {[dict size $shared_macros] != 3 || [dict size $lane_macros] != $lanes} {
    error "expected 3 shared macros and $lanes lanes, found [dict keys $shared_macros] and lanes [dict keys $lane_macros]"
}

if {$lanes != 4} {
    error "the rows of the floorplan are laid out for four lanes, not $lanes"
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
# Lane 0's row faces south and lane 1's north, back to back, and lanes 2 and 3 the
# same above the shared band, so every lane band lies along the pin edge of its row.
lassign [macro_size [dict get $lane_macros 0 tstore1]] row_width row_height
set row_y [dict create]
dict set row_y 0 [expr {$core_y0 + $lane_band}]
dict set row_y 1 [expr {[dict get $row_y 0] + $row_height + $row_gap}]
dict set row_y 3 [expr {$core_y1 - $lane_band - $row_height}]
dict set row_y 2 [expr {[dict get $row_y 3] - $row_gap - $row_height}]
set shared_y0 [expr {[dict get $row_y 1] + $row_height + $lane_band}]
set shared_y1 [expr {[dict get $row_y 2] - $lane_band}]

# Columns of every row, west to east
set corridor_x0 [expr {$core_x0 + $row_inset + $row_width}]
set corridor_x1 [expr {$corridor_x0 + $corridor}]
set column_x [dict create \
    tstore1 [expr {$core_x0 + $row_inset}] \
    tstore0 $corridor_x1 \
    delay [expr {$corridor_x1 + $row_width + $delay_channel}]]
set row_x1 [expr {[dict get $column_x delay] + $row_width}]
if {$core_x1 - $row_x1 < $min_channel} {
    error "the rows end [format %.1f [expr {$core_x1 - $row_x1}]] um from the core's east edge"
}

dict for {lane roles} $lane_macros {
    set orientation [expr {$lane % 2 == 0 ? "R0" : "MX"}]
    foreach role {tstore1 tstore0 delay} {
        place_sram [dict get $roles $role] [dict get $column_x $role] [dict get $row_y $lane] $orientation
    }
}

# Shared band
# The power store and the two tables stand at the top of the band, pins south. The
# twiddle table ends west of the corridor, so that its branch and broadcasts go
# straight into it, and the power store and quality table follow east of it.
set twiddle [dict get $shared_macros u_twiddle]
set table [dict get $shared_macros u_table]
set power [dict get $shared_macros u_power]
lassign [macro_size $twiddle] twiddle_width twiddle_height
lassign [macro_size $power] power_width power_height
lassign [macro_size $table] table_width table_height
if {$shared_y1 - $shared_y0 < $power_height + $min_channel} {
    error "the shared band is [format %.1f [expr {$shared_y1 - $shared_y0}]] um high, too low for the power store"
}
place_sram $twiddle [expr {$corridor_x0 - $macro_spacing - $twiddle_width}] [expr {$shared_y1 - $twiddle_height}] R0
set power_x [expr {$corridor_x1 + $power_spacing}]
place_sram $power $power_x [expr {$shared_y1 - $power_height}] R0
place_sram $table [expr {$power_x + $power_width + $table_spacing}] [expr {$shared_y1 - $table_height}] R0

# Corridor mouths
# Soft blockages keep the placer's cells out of the corridor beside lanes 1 and 2's rows
# and out of its mouths into their bands. Repair may still put buffers there.
foreach {y0 y1} [list \
    [dict get $row_y 1] [expr {[dict get $row_y 1] + $row_height + $mouth_depth}] \
    [expr {[dict get $row_y 2] - $mouth_depth}] [expr {[dict get $row_y 2] + $row_height}]] {
    set blockage [odb::dbBlockage_create $block [expr {round($corridor_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($corridor_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
puts [format "rows at %s, shared band %.2f to %.2f um, corridor %.2f to %.2f um, east strip from %.2f um" \
    $row_y $shared_y0 $shared_y1 $corridor_x0 $corridor_x1 $row_x1]
