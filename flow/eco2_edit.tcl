# ECO 2 edit on release 1.3's final DEF, as ECO 1's edit does it: the spare cells are
# connected as the found connections say, every net whose pins change loses its wires,
# and the new paths are timed on placement estimates before anything is routed

source flow/kit.tcl
source flow/settings.tcl

set out $::env(ECO2_DIR)

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach {corner kit_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    foreach lib [dict get $corner_libs $kit_corner] {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(ECO2_BASE_DEF)
source $::env(ECO2_CONNECTIONS)

set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

# Connections
set changed [dict create]
foreach connection $eco2_connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "new net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name 1
    puts "$inst_name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

if {[llength [$block getInsts]] != $instance_count} {
    error "the edit changed the number of instances"
}

# Changed nets lose their wires, so that the router takes each one whole
set channel [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $channel $name
}
close $channel
puts "changed nets: [dict size $changed]"
write_def $out/edit.def

# New paths on placement estimates, both modes, slow and fast
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach {corner kit_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $kit_corner]
}
set_mode func
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
estimate_parasitics -placement

set late [get_cells -of_objects [get_nets {u_seq.late_take u_seq.sync_q}] -filter "is_sequential"]
set report $out/edit_timing.rpt
close [open $report w]
set late_inputs [get_pins -of_objects $late -filter "direction == input"]
set channels [get_pins {u_seq.announced_chan*/D u_seq.dwell_chan*/D}]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -to $late_inputs -fields {fanout cap slew} -digits 3 >> $report
        report_checks -corner $corner -path_delay $delay -to $channels -group_path_count 4 \
            -fields {fanout cap slew} -digits 3 >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
