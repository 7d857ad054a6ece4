# Slack at every port of hakea_ier at one corner, timed flat or through the Liberty model

source flow/kit.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}

set side $::env(PORT_SIDE)
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sdc_file $::env(PORT_SDC)
set output $::env(PORT_OUT)
set final $::env(FINAL_DIR)

if {$side eq "flat"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach lib [dict get $corner_libs $kit_corner] {
        read_liberty $lib
    }
    read_def $final/$design.def
    read_spef $final/${design}_$corner.spef
} elseif {$side eq "model"} {
    read_liberty $::env(PORT_LIB)

    # A top of one instance, with the block's ports as the netlist declares them
    set channel [open $final/$design.v]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range $name;"
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $channel
    if {$names eq {}} {
        puts "ERROR no port declarations in $final/$design.v"
        exit 1
    }
    set top [file rootname $output]_top.v
    set channel [open $top w]
    puts $channel "module ${design}_model ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top
    link_design ${design}_model
} else {
    puts "ERROR PORT_SIDE is '$side', neither flat nor model"
    exit 1
}

# Both sides read the same SDC without the input driver, as the model was written, so a
# port's slack differs between them only by the model's error on that port's arc. The
# model's clock-to-output arcs hold delays without derates and its check arcs the block's
# derated paths, so its instance takes the SDC's derates like any cell.
set ::clock_tree_built 1
set ::hand_off_model 1
read_sdc $sdc_file

# The SDC bounds each reset by set_max_delay -ignore_clock_latency, which no Liberty arc
# can hold, so the model counts its recovery arc from the clock pin with the insertion
# delay. Both sides therefore time each reset against its own clock instead.
foreach {reset clock} {rst_core_n clk_core rst_adc_n clk_adc presetn pclk} {
    unset_path_exceptions -setup -from [get_ports $reset]
    set_input_delay 0.0 -clock $clock [get_ports $reset]
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        return -
    }
    return [format %.4f $value]
}

set channel [open $output w]
puts $channel "side $side corner $kit_corner"
if {$side eq "model"} {
    foreach pin [get_lib_pins */$design/*] {
        puts $channel "pin [get_name $pin]"
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
        puts $channel "clock $name"
        continue
    }
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        figure [get_property $port $property]
    }]
    puts $channel "port $name $direction [join $slacks { }]"
}
close $channel
exit 0
