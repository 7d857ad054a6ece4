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
set strip_macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    # Layout names escape the brackets of the generate loop (u_lane\[0\].)
    if {[regexp {^u_lane\\?\[(\d+)\\?\]\..*\mu_(delay|tstore0|tstore1)\.u_macro$} $name -> lane role]} {
        dict set lane_macros $lane $role $inst
    } elseif {[regexp {^u_(quality\.u_table|seq\.u_twiddle|survey\.u_power)\.u_macro$} $name -> role]} {
        dict set strip_macros [lindex [split $role .] end] $inst
    } else {
        error "no place in the floorplan for the macro $name"
    }
}
if {[dict size $strip_macros] != 3 || [dict size $lane_macros] != $lanes} {
    error "expected 3 strip macros and $lanes lanes, found [dict keys $strip_macros] and lanes [dict keys $lane_macros]"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# North strip
# The twiddle table feeds every lane each cycle, so it takes the centre.
set twiddle [dict get $strip_macros u_twiddle]
set table [dict get $strip_macros u_table]
set power [dict get $strip_macros u_power]
lassign [macro_size $twiddle] twiddle_width twiddle_height
lassign [macro_size $table] table_width table_height
lassign [macro_size $power] power_width power_height

set twiddle_x [expr {($core_x0 + $core_x1 - $twiddle_width) / 2}]
place_sram $twiddle $twiddle_x [expr {$core_y1 - $twiddle_height}] R0
place_sram $table [expr {$twiddle_x - $strip_channel - $table_width}] [expr {$core_y1 - $table_height}] R0
place_sram $power [expr {$twiddle_x + $twiddle_width + $strip_channel}] [expr {$core_y1 - $power_height}] R0
set strip_bottom [expr {$core_y1 - max($twiddle_height, $table_height, $power_height)}]

# Lane columns
set column_width [expr {($core_x1 - $core_x0) / $lanes}]
dict for {lane roles} $lane_macros {
    set column_x [expr {$core_x0 + $lane * $column_width}]
    set y [expr {$core_y0 + $output_band}]
    foreach {role orientation band} [list tstore1 MX $engine_band tstore0 R0 $intake_band delay R0 0] {
        set inst [dict get $roles $role]
        lassign [macro_size $inst] width height
        place_sram $inst [expr {$column_x + ($column_width - $width) / 2}] $y $orientation
        set y [expr {$y + $height + $band}]
    }
    if {$y > $strip_bottom - $min_channel} {
        error "lane $lane reaches [format %.1f $y] um, too close to the north strip at [format %.1f $strip_bottom] um"
    }
}
