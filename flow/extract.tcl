# Extraction as sign-off does it, with the SPEF of the typical, slow and fast corners

# The kit's rules hold one nominal model and no via resistance, and the platform's layer
# RC has replaced the cut resistances, so every cut layer gets the technology LEF's value
# again. set_layer_rc takes it in kilohms, the unit of the Liberty files.
proc restore_cut_resistances {} {
    set tech [ord::get_db_tech]
    set channel [open $::tech_lef]
    set layer ""
    set cut_resistances {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^LAYER\s+(\w+)} $line -> layer]} {
            set type ""
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp "^END\\s+$layer\\s*$" $line]} {
            set layer ""
        } elseif {[regexp {^\s*TYPE\s+(\w+)} $line -> type]} {
            continue
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            set held [[$tech findLayer $layer] getResistance]
            if {abs($held - $ohms) > 1e-6 * $ohms} {
                error "$layer holds $held ohms after set_layer_rc, not the LEF's $ohms"
            }
            lappend cut_resistances $layer $ohms
        }
    }
    close $channel
    if {[dict size $cut_resistances] == 0} {
        error "$::tech_lef gives no cut layer a resistance"
    }
    puts "cut resistances in ohms: $cut_resistances"
}

# Writes PREFIX_typ.spef, PREFIX_slow.spef and PREFIX_fast.spef, and reads the slow and
# fast ones into the scenes of their corner. The capacitance unit is scaled by the spread
# of the kit's other rule sets: 1.12 for maximum RC at the slow corner and 0.88 for
# minimum RC at the fast one.
proc extract_corners {prefix} {
    restore_cut_resistances
    set rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef ${prefix}_typ.spef

    foreach {corner scale} {slow 1.12 fast 0.88} {
        set nominal [open ${prefix}_typ.spef]
        set scaled [open ${prefix}_$corner.spef w]
        fconfigure $nominal -translation binary
        fconfigure $scaled -translation binary
        while {[gets $nominal line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                puts $scaled "*C_UNIT $scale PF"
                break
            }
            puts $scaled $line
        }
        if {[eof $nominal]} {
            error "${prefix}_typ.spef has no line *C_UNIT 1 PF"
        }
        fcopy $nominal $scaled
        close $nominal
        close $scaled
    }

    foreach scene {slow shift_slow} {
        read_spef -corner $scene ${prefix}_slow.spef
    }
    foreach scene {fast shift_fast} {
        read_spef -corner $scene ${prefix}_fast.spef
    }
}
