# Parasitics of one corner against the routed netlist, read by OpenSTA as a top would

source flow/kit.tcl

set spef $::env(SPEF_FILE)
set corner $::env(SPEF_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set name [file tail $spef]

foreach lib [dict get $corner_libs $kit_corner] {
    read_liberty $lib
}
read_verilog $::env(SPEF_NETLIST)
link_design $::env(TOP)

# A name the reader can't find is only a warning, so the warnings are counted.
set log [file join $::env(SPEF_OUT) [file rootname $name].log]
log_begin $log
read_spef $spef
log_end
set channel [open $log]
set rejected [regexp -all -line {^Warning\y} [read $channel]]
close $channel

sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    puts "FAIL spef $name: report_parasitic_annotation printed no counts:\n$annotation"
    exit 1
}

# A driver whose net has no load carries no delay, so it is listed and passes.
set listed [regexp -all -inline -line {^ \S+$} $annotation]
set loaded {}
set unloaded {}
foreach pin_name $listed {
    set pin [get_pins -quiet [string trim $pin_name]]
    if {$pin eq ""} {
        lappend loaded [string trim $pin_name]
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend loaded [get_full_name $pin]
    } else {
        lappend unloaded [get_full_name $pin]
    }
}

set failures 0
if {$rejected > 0} {
    puts "FAIL spef $name: the reader warned $rejected times, see $log"
    incr failures
}
if {$partial > 0} {
    puts "FAIL spef $name: $partial drivers partly annotated"
    incr failures
}
if {[llength $loaded] > 0 || [llength $loaded] + [llength $unloaded] != $unannotated + $partial} {
    puts "FAIL spef $name: $unannotated drivers unannotated, [llength $loaded] of them loaded: [lrange $loaded 0 9]"
    incr failures
}
if {[llength $unloaded] > 0} {
    puts "note: $name leaves drivers without a load unannotated: [lrange $unloaded 0 9]"
}
if {$failures > 0} {
    exit 1
}
puts "PASS spef $name: every loaded net annotated, none in part ($unannotated unannotated drivers without load)"
exit 0
