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
foreach {patterns low high} $north_pins {
    set_io_pin_constraint -pin_names [port_names $patterns] -region top:$low-$high
}

# Demodulator pins
# Lane 0's pins sit under its output logic along the delay buffer, and the other lanes'
# under the east strip, where their outputs come down.
foreach {lane low high} $south_lane_pins {
    set names [list "dm_valid\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
        lappend names "dm_i\[$bit\]" "dm_q\[$bit\]"
    }
    set_io_pin_constraint -pin_names $names -region bottom:$low-$high
}

lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 20
