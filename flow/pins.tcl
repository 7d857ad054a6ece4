# Pin placement by edge

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

foreach {patterns low high} $west_pins {
    set_io_pin_constraint -pin_names [port_names $patterns] -region left:$low-$high
}
foreach {patterns low high} $east_pins {
    set_io_pin_constraint -pin_names [port_names $patterns] -region right:$low-$high
}

# Sequencer pins over the quality table
set bounds [$table getBBox]
set table_x0 [expr {[$bounds xMin] / double($dbu)}]
set table_x1 [expr {[$bounds xMax] / double($dbu)}]
set_io_pin_constraint -pin_names [port_names $sequencer_pins] -region top:$table_x0-$table_x1

# Demodulator pins under their lane
for {set lane 0} {$lane < $lanes} {incr lane} {
    set column_x [expr {$core_x0 + $lane * $column_width}]
    set names [list "dm_valid\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend names "dm_i\[$bit\]" "dm_q\[$bit\]"
    }
    set low [expr {$column_x + $pin_inset}]
    set high [expr {$column_x + $column_width - $pin_inset}]
    set_io_pin_constraint -pin_names $names -region bottom:$low-$high
}

lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 20
