# Scan flop swap

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flops $master_name]]
    set name [$inst getName]

    $inst rename "$name.plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }

    # SCD takes the flop's own output until the chains are stitched by location
    # after the first global placement. A kept register that nothing reads gets
    # an output net for that.
    set output [$scan_inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "$name.scan_hold"]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst

    dict incr swapped $master_name
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
dict for {master count} $swapped {
    puts "scan swap: $count $master -> [dict get $scan_flops $master]"
}
if {$plain_left > 0} {
    error "scan swap left $plain_left plain flip-flops"
}

save_stage 2_scan
