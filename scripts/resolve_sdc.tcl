# Stand-alone SDC of one mode at one corner, with the clock arrivals as numbers

source flow/kit.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set rc [dict get {slow maximum typ nominal fast minimum} $corner]
set final $::env(FINAL_DIR)
set mode_sdc $::env(SDC_[string toupper $mode])
set output $::env(VIEW_DIR)/${design}_${mode}_$corner.sdc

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

set ::clock_tree_built 1
read_sdc $mode_sdc

# Mean arrivals
# The mode's SDC counts its port budgets from the mean clock arrival at the registers,
# which the sign-off helper measures on the layout it is read with.
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {![string is double -strict $mean] || $mean <= 0.0} {
        puts "ERROR no mean arrival for $name: '$mean'"
        exit 1
    }
    lappend arrivals $name [format %.4f $mean]
    puts [format "arrival %s %s %s %.4f" $mode $corner $name $mean]
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Rewriting
# Each budget variable becomes the plain clock option, and the arrival goes into the
# delay: an input arrives that much later, and an output is required that much later.
set budget_clock {}
set lines {}
set sdc_dir [file dirname $mode_sdc]
foreach line [split [string trimright [read_text $mode_sdc]] "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> included]} {
        lappend lines {*}[split [string trimright [read_text [file join $sdc_dir $included]]] "\n"]
    } elseif {[regexp {^source \S*/sdc\.tcl$} $line]} {
        lappend lines \
            "# Mean clock arrival at the registers of each clock in ns, measured on the routed" \
            "# block at the $corner corner ($kit_corner, $rc RC). Port budgets count from it." \
            "array set mean_arrival {$arrivals}"
    } elseif {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\S+)\]$} $line -> indent variable clock]} {
        dict set budget_clock $variable $clock
        lappend lines "${indent}set $variable \[list -clock $clock\]"
    } elseif {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) (-max|-min) (\S+) (.+)$} \
                   $line -> indent direction variable side delay objects]} {
        if {![dict exists $budget_clock $variable]} {
            puts "ERROR $mode_sdc: $variable is no budget of at_mean_arrival in '$line'"
            exit 1
        }
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        set arrival "\$mean_arrival([dict get $budget_clock $variable])"
        lappend lines "${indent}set_${direction}_delay {*}\$$variable $side \[expr {$delay $sign $arrival}\] $objects"
    } else {
        lappend lines $line
    }
}
set text [join $lines "\n"]

# The arrivals are those of the routed tree, so the clocks are always propagated.
set guarded {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}}
if {![regsub $guarded $text {\1} text]} {
    puts "ERROR $mode_sdc: no guarded set_propagated_clock to make unconditional"
    exit 1
}

set header [list \
    "# Hakea-IER $mode mode at the $corner corner, for timing the routed block alone" \
    "# Written by scripts/resolve_sdc.tcl from $mode_sdc." \
    ""]
set text [join [concat $header [list $text]] "\n"]

# Left over from the helper
foreach word {at_mean_arrival mean_clock_arrival /opt/ signoff} {
    if {[string first $word [string tolower $text]] >= 0} {
        puts "ERROR the rewritten SDC still holds '$word'"
        exit 1
    }
}

set channel [open $output w]
puts $channel $text
close $channel
puts "wrote $output"
exit 0
