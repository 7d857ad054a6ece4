# Clock insertion delay, skew and skew schedule of hakea_ier at the slow and fast corners

set script [file normalize [info script]]
if {![info exists ::env(CLOCK_DEF)] || ![file readable $::env(CLOCK_DEF)]} {
    puts "FAIL database: CLOCK_DEF names no readable DEF"
    exit 1
}
set def_file $::env(CLOCK_DEF)
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/clock"}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/hakea_ier_func.sdc"}]
set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 2}]
set corners {slow fast}

# Targets
set insertion_limit 3.0
set adc_insertion_limit 1.5

# Release 1.2 keeps 150 ps between the largest clk_core arrival at the slow corner and
# the limit. CLOCK_INSERTION_GOAL replaces it for the check's planted fault.
set insertion_goal [expr {[info exists ::env(CLOCK_INSERTION_GOAL)] ? $::env(CLOCK_INSERTION_GOAL) : 2.85}]
set skew_limit 0.6
set offset_tolerance 0.15

# Skew schedule
# One row a group: its clock, a filter on the cells whose clock pins it holds, and the
# planned offset at the slow corner from the mean arrival at unscheduled flops. The
# plan values are the clock tree's own settings.
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}
if {![info exists sram_offset_plan]} {
    puts "FAIL plan: the settings set no sram_offset_plan"
    exit 1
}
set schedule [list \
    sram_clk clk_core {ref_name =~ RM_IHPSG13_1P_*} $sram_offset_plan \
]

# Corner session
# Writes one line for every register and macro clock pin, with the arrival under the
# SDC's 5% derates and the nominal one, and the worst setup and hold path through every
# scheduled sink. Insertion delay is judged on the derated arrival, skew and offsets on
# the nominal one.
if {[info exists ::env(CLOCK_CORNER)]} {
    source flow/kit.tcl
    set corner $::env(CLOCK_CORNER)
    set lib_corner [lindex [dict keys $corner_libs ${corner}_*] 0]

    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach lib [dict get $corner_libs $lib_corner] {
        read_liberty $lib
    }
    read_def $def_file

    set ::clock_tree_built 1
    read_sdc $sdc_file
    source [file join $platform_dir setRC.tcl]

    set spef_variable CLOCK_SPEF_[string toupper $corner]
    if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
        read_spef $::env($spef_variable)
        set parasitics "read from $::env($spef_variable)"
        sta::with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
            puts "ERROR the SPEF leaves nets without parasitics:\n$annotation"
            exit 1
        }

        # A driver whose net has no load carries no timing, so only loaded nets count.
        set loaded_unannotated {}
        if {$unannotated > 0} {
            set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1]
            foreach pin_name [string trim $listed] {
                set net [get_nets -of_objects [get_pins $pin_name]]
                if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 0
                    || [llength [get_ports -of_objects $net]] > 0} {
                    lappend loaded_unannotated $pin_name
                }
            }
            if {[llength $loaded_unannotated] != 0 || [string trim $listed] eq ""} {
                puts "ERROR the SPEF leaves loaded nets without parasitics:\n$annotation"
                exit 1
            }
            puts "note: $unannotated unannotated drivers have no load: [string trim $listed]"
        }
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement with the platform's layer RC"
    }

    proc arrival {pin} {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1000.0} {
            puts "ERROR no clock arrival at [get_full_name $pin]"
            exit 1
        }
        return $value
    }

    proc sink_of {pin} {
        if {[get_property $pin is_port]} {
            return [get_full_name $pin]
        }
        set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter {is_register_clock == 1}]
        if {[llength $clock_pins] != 1} {
            return [get_full_name $pin]
        }
        return [get_full_name $clock_pins]
    }

    set group_of [dict create]
    foreach {group clock filter offset} $schedule {
        foreach cell [get_cells -filter $filter] {
            dict set group_of [get_full_name $cell] $group
        }
    }

    # Registers and macros of every clock
    set sinks {}
    foreach clock [all_clocks] {
        set clock_pins [all_registers -clock $clock -clock_pins]
        if {[llength $clock_pins] == 0} {
            puts "ERROR no register clock pins on [get_name $clock]"
            exit 1
        }
        foreach pin $clock_pins {
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "flop"}]
            set group [expr {[dict exists $group_of $cell_name] ? [dict get $group_of $cell_name] : "-"}]
            lappend sinks [list $pin [get_name $clock] $kind $group $cell]
        }
    }
    # Worst paths through scheduled sinks
    set path_lines {}
    foreach sink $sinks {
        lassign $sink pin clock kind group cell
        if {$group eq "-"} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach direction {-from -to} {
                foreach path_end [find_timing_paths $direction $cell -path_delay $delay -group_path_count 1] {
                    set slack [get_property $path_end slack]
                    if {$worst eq {} || $slack < [lindex $worst 0]} {
                        set endpoint [get_property $path_end endpoint]
                        set capture [expr {[get_property $endpoint is_port] ? [get_full_name $endpoint]
                                           : [get_full_name [get_property $path_end endpoint_clock_pin]]}]
                        set worst [list $slack [sink_of [get_property $path_end startpoint]] $capture]
                    }
                }
            }
            if {$worst eq {}} {
                puts "ERROR no $check path through [get_full_name $pin]"
                exit 1
            }
            lappend path_lines "path $check [get_full_name $pin] [join $worst { }]"
        }
    }

    set late [lmap sink $sinks {arrival [lindex $sink 0]}]
    unset_timing_derate
    set nominal [lmap sink $sinks {arrival [lindex $sink 0]}]

    set data [open [file join $out_dir $corner.dat] w]
    puts $data "corner $lib_corner"
    puts $data "parasitics $parasitics"
    foreach sink $sinks late_arrival $late nominal_arrival $nominal {
        lassign $sink pin clock kind group
        puts $data "sink $clock $kind $group $late_arrival $nominal_arrival [get_full_name $pin]"
    }
    foreach line $path_lines {
        puts $data $line
    }
    close $data
    exit 0
}

# Plan values given in SKEW_PLAN (group and offset pairs) replace those above.
set plan [dict create]
foreach {group clock filter offset} $schedule {
    dict set plan $group $offset
}
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
if {[info exists ::env(SKEW_PLAN)]} {
    foreach {group offset} $::env(SKEW_PLAN) {
        if {![dict exists $plan $group] || ![string is double -strict $offset]} {
            fail "plan: SKEW_PLAN gives '$group $offset', which is no group and offset of the schedule"
        } else {
            dict set plan $group $offset
        }
    }
}

# Corner sessions
# Each corner is timed in a session of its own, because a session with both corners
# loaded reports the worst arrival over the two.
file mkdir $out_dir
foreach corner $corners {
    set log [file join $out_dir $corner.log]
    file delete [file join $out_dir $corner.dat]
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit -no_splash -threads $threads $script >& $log}]} {
        fail "session: the $corner corner stopped, the end of $log follows"
        set lines [split [string trimright [read [set channel [open $log]]]] "\n"]
        close $channel
        puts [join [lrange $lines end-9 end] "\n"]
    }
    unset ::env(CLOCK_CORNER)
}

# Results of the sessions
# arrivals: {corner clock} -> list of {pin kind group late nominal}
# paths: corner -> check -> pin -> {slack launch capture}
set arrivals [dict create]
set paths [dict create]
set setting [dict create]
foreach corner $corners {
    set data_file [file join $out_dir $corner.dat]
    if {![file exists $data_file]} {
        fail "session: no results from the $corner corner"
        continue
    }
    set channel [open $data_file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^sink (\S+) (flop|macro) (\S+) (\S+) (\S+) (\S+)$} $line -> clock kind group late nominal pin]
            && [string is double -strict $late] && [string is double -strict $nominal]} {
            dict lappend arrivals [list $corner $clock] [list $pin $kind $group $late $nominal]
        } elseif {[regexp {^path (setup|hold) (\S+) (\S+) (\S+) (\S+)$} $line -> check pin slack launch capture]
                  && [string is double -strict $slack]} {
            dict set paths $corner $check $pin [list $slack $launch $capture]
        } elseif {[regexp {^(corner|parasitics) (.+)$} $line -> key value]} {
            dict set setting $corner $key $value
        } else {
            fail "parse: line $number of $data_file reads '$line'"
        }
    }
    close $channel
}

puts "database $def_file"
foreach corner $corners {
    if {[dict exists $setting $corner]} {
        puts "$corner corner [dict get $setting $corner corner], parasitics [dict get $setting $corner parasitics]"
    }
}

# Each figure is printed once: with PASS or FAIL where the specification sets a limit on
# it, and as FIGURE where it sets none.
proc judge {name value limit where} {
    if {$value <= $limit} {
        puts [format "PASS %s %.3f, at most %.2f, %s" $name $value $limit $where]
    } else {
        fail [format "%s %.3f, over %.2f, %s" $name $value $limit $where]
    }
}
proc figure {name value where} {
    puts [format "FIGURE %s %.3f %s" $name $value $where]
}

# Insertion delay and skew
# means: corner -> clock -> mean arrival at unscheduled flops
# offsets: corner -> group -> pin -> offset
set means [dict create]
set offsets [dict create]
foreach corner $corners {
    set clocks [lsort -unique [lmap key [dict keys $arrivals [list $corner *]] {lindex $key 1}]]
    if {$clocks eq {}} {
        continue
    }
    foreach clock $clocks {
        set sinks [dict get $arrivals [list $corner $clock]]
        set slowest [lindex [lsort -real -index 3 $sinks] end]
        set limit [expr {$clock eq "clk_adc" && $corner eq "slow" ? $adc_insertion_limit : $insertion_limit}]
        judge insertion_delay_${clock}_${corner}_ns [lindex $slowest 3] $limit "at [lindex $slowest 0]"
        if {$clock eq "clk_core" && $corner eq "slow"} {
            judge insertion_goal_${clock}_${corner}_ns [lindex $slowest 3] $insertion_goal "at [lindex $slowest 0]"
        }

        set flops [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 1 $sinks flop] -]
        if {$flops eq {}} {
            fail "skew_${clock}_${corner}_ns: $clock has no unscheduled flops"
            continue
        }
        set flops [lsort -real -index 4 $flops]
        set early [lindex $flops 0]
        set late [lindex $flops end]
        judge skew_${clock}_${corner}_ns [expr {[lindex $late 4] - [lindex $early 4]}] $skew_limit \
            "among [llength $flops] flops, from [lindex $early 0] to [lindex $late 0]"

        set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 4}]] / [llength $flops]}]
        figure mean_arrival_${clock}_${corner}_ns $mean "over [llength $flops] unscheduled flops"
        dict set means $corner $clock $mean
        foreach {group group_clock filter planned} $schedule {
            if {$group_clock eq $clock} {
                foreach sink [lsearch -all -inline -exact -index 2 $sinks $group] {
                    dict set offsets $corner $group [lindex $sink 0] [expr {[lindex $sink 4] - $mean}]
                }
            }
        }
    }
}

# Scheduled offsets
# Every sink must land within the tolerance of plan at the slow corner. The plan gives
# no value at the fast corner, so the offsets there are figures only.
foreach corner $corners {
    dict for {group planned} $plan {
        set name offset_${group}_${corner}_ns
        if {![dict exists $offsets $corner $group]} {
            fail "$name: group $group has no sinks"
            continue
        }
        set values [dict get $offsets $corner $group]
        set mean [expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}]
        set farthest {}
        set missed 0
        dict for {pin offset} $values {
            if {$farthest eq {} || abs($offset - $planned) > abs([lindex $farthest 1] - $planned)} {
                set farthest [list $pin $offset]
            }
            if {abs($offset - $planned) > $offset_tolerance} {
                incr missed
            }
        }
        lassign $farthest pin offset
        set where [format "farthest from plan at %s, %d sinks from %.3f to %.3f, mean %.3f" $pin \
                       [dict size $values] [tcl::mathfunc::min {*}[dict values $values]] \
                       [tcl::mathfunc::max {*}[dict values $values]] $mean]
        if {$corner ne "slow"} {
            figure $name $offset $where
        } elseif {$missed == 0} {
            puts [format "PASS %s %.3f, within %.2f of plan %.2f, %s" $name $offset $offset_tolerance $planned $where]
        } else {
            fail [format "%s %.3f, %d sinks more than %.2f from plan %.2f, %s" $name $offset $missed \
                      $offset_tolerance $planned $where]
        }
    }
}

# Skew schedule report
set report_file [file join $out_dir skew_schedule.rpt]
set report [open $report_file w]
puts $report "Skew schedule of $design, written by scripts/clock_report.tcl"
puts $report "database $def_file"
foreach corner $corners {
    if {[dict exists $setting $corner]} {
        puts $report "$corner corner [dict get $setting $corner corner], parasitics [dict get $setting $corner parasitics]"
    }
}
puts $report "Offsets are clock arrivals without derates less the mean arrival at the unscheduled flops"
puts $report "of the same clock, and the plan holds at the slow corner. Distance is the slow offset"
puts $report "less the plan. The worst setup and hold paths through each sink are timed at each"
puts $report "corner with the SDC's derates, slack in ns."
foreach {group clock filter offset} $schedule {
    foreach corner $corners {
        if {[dict exists $means $corner $clock]} {
            puts $report [format "Mean arrival at unscheduled %s flops, %s corner: %.3f ns" \
                              $clock $corner [dict get $means $corner $clock]]
        }
    }
}
puts $report ""
set row "%-10s %-44s %6s %7s %7s %8s  %-10s %7s  %s"
puts $report [format $row group sink plan slow fast distance check slack "launch -> capture"]
dict for {group planned} $plan {
    if {![dict exists $offsets slow $group]} {
        continue
    }
    foreach pin [lsort [dict keys [dict get $offsets slow $group]]] {
        set slow_offset [dict get $offsets slow $group $pin]
        set fast_text -
        if {[dict exists $offsets fast $group $pin]} {
            set fast_text [format %.3f [dict get $offsets fast $group $pin]]
        }
        set columns [list $group $pin [format %.2f $planned] [format %.3f $slow_offset] $fast_text \
                         [format %+.3f [expr {$slow_offset - $planned}]]]
        foreach {check corner} {setup slow hold slow setup fast hold fast} {
            if {[dict exists $paths $corner $check $pin]} {
                lassign [dict get $paths $corner $check $pin] slack launch capture
                set path_columns [list "$check $corner" [format %.3f $slack] "$launch -> $capture"]
            } else {
                set path_columns [list "$check $corner" - "not timed"]
                fail "schedule: no $check path through $pin at the $corner corner"
            }
            puts $report [format $row {*}$columns {*}$path_columns]
            set columns {"" "" "" "" "" ""}
        }
    }
}
close $report
puts "skew schedule in $report_file"

if {$failures > 0} {
    puts "clock_report: $failures targets missed or not measured"
    exit 1
}
puts "clock_report: every clock target is met"
exit 0
