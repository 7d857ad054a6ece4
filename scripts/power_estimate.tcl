# Typical-corner power of a layout on the workload's activity, one row an instance

source flow/kit.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}

set out $::env(POWER_OUT)
file mkdir $out

foreach lib [dict get $corner_libs typ_1p20V_25C] {
    read_liberty $lib
}

# Layout and parasitics
# Sign-off's layout and extraction, or a stage's DEF with the parasitics estimated on its
# global routes.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# Clocks propagate through the built tree, or the registers see ideal clock slews.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
read_spef $::env(POWER_SPEF)

# Activity
# The simulator's SAIF holds the nets of the design's top alone, and read_saif annotates
# only the pins that a file names, which leaves a flat netlist bare. Each net's counts
# therefore go to every pin on the net, as read_vcd -nets does. Time spent unknown (TX)
# counts in neither toggles nor duty. The sign-off activity is a script of per-pin
# settings in transitions per second, whose setters are defined here on the public
# command where the timer lacks them.
set_cmd_units -time ns
if {[info exists ::env(POWER_SAIF)]} {
    set saif [open $::env(POWER_SAIF)]
    set scope {}
    set nets [dict create]
    set unit_ns 1.0
    while {[gets $saif line] >= 0} {
        if {[regexp {^\(TIMESCALE (\d+) (\w+)\)} $line -> count unit]} {
            set unit_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
            set duration_ns [expr {$duration * $unit_ns}]
        } elseif {[regexp {^\(INSTANCE (\S+)} $line -> instance]} {
            lappend scope $instance
        } elseif {[join $scope /] eq $::env(POWER_SCOPE) &&
                  [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)} $line -> name low high toggles]} {
            dict set nets [string map {\\ {}} $name] [list $low $high $toggles]
        }
    }
    close $saif
    puts "activity file: [dict size $nets] nets under $::env(POWER_SCOPE)"
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![dict exists $nets $name]} {
            continue
        }
        lassign [dict get $nets $name] low high toggles
        set density [expr {$toggles / $duration_ns}]
        set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
    }
    foreach port [all_inputs] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[dict exists $nets $name]} {
            lassign [dict get $nets $name] low high toggles
            set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
            set_power_activity -input_ports $port -density [expr {$toggles / $duration_ns}] -duty $duty
        }
    }
} else {
    namespace eval ::so {}
    namespace eval ::sta {}
    if {[info commands ::sta::set_power_pin_activity] eq ""} {
        proc ::sta::set_power_pin_activity {pin density duty} {
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        }
        proc ::sta::set_power_input_port_activity {port density duty} {
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }
    source $::env(POWER_ACTIVITY)
}

# Quiet register data
# With POWER_QUIET_DATA set, every register pin but its clock stops toggling at the duty
# it had, so what is left of a register's power is its clock pin's own. The duty stays,
# because a reset pin held low would pick other internal power tables.
# Every duty is read before the first is set, since a read after a change propagates the
# activities again.
if {[info exists ::env(POWER_QUIET_DATA)] && $::env(POWER_QUIET_DATA)} {
    set quiet {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*"]] {
        if {[get_property $pin direction] eq "internal" || [get_property $pin is_register_clock] || [$pin net] eq "NULL"} {
            continue
        }
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
    foreach {pin duty} $quiet {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    puts "quiet register pins [expr {[llength $quiet] / 2}]"
}

# Annotation
# A pin counts as annotated when its activity was set by the simulation or the script.
# Clock pins below a root get the clock's own activity from the constraints and count too.
set pins 0
set annotated 0
set origins [dict create]
set missing [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin in {user vcd saif clock constant}} {
            incr annotated
        } else {
            puts $missing [get_full_name $pin]
        }
    }
}
close $missing
set share [expr {100.0 * $annotated / max(1, $pins)}]
puts "activity origins $origins"
puts [format "annotated pins %d of %d (%.2f%%)" $annotated $pins $share]
if {[info exists ::env(POWER_MIN_ANNOTATED)] && $share < $::env(POWER_MIN_ANNOTATED)} {
    puts [format "FAIL annotated %.2f%% of pins, under %s%%" $share $::env(POWER_MIN_ANNOTATED)]
    exit 1
}

# Per-instance power
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
