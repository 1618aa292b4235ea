# CORNER PARASITICS
# Routed wires are extracted once with the kit's nominal rules. The sign-off reads that extraction
# with its capacitance at the rules' max and min at the slow and fast corners, so each corner here
# reads a copy of the file whose capacitance unit is scaled the same way.
proc scale_spef {input_file output_file scale} {
    set input [open $input_file]
    set output [open $output_file w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
            break
        }
        puts $output $line
    }
    if {!$scaled} {
        error "corner parasitics: no *C_UNIT line in $input_file"
    }
    fcopy $input $output
    close $input
    close $output
}

# VIA RESISTANCE
# The platform's wire values give each via a tenth of the technology LEF's resistance, and the
# extraction takes its via values from there. Long routed nets then read about half the sign-off's
# resistance, so every extraction, and the stages that change routed wires, set the LEF's values
# back. The stages before detailed routing keep the platform's values, which their estimates were
# fitted to.
proc set_via_resistance {} {
    global via_resistance
    dict for {layer ohms} $via_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

proc read_corner_parasitics {spef} {
    global platform_dir wire_cap_scale
    set_via_resistance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    dict for {corner scale} $wire_cap_scale {
        scale_spef $spef $spef.$corner $scale
        read_spef -corner $corner $spef.$corner
    }
}

# Estimates take the same scale: each line of the platform's wire values that sets a capacitance is
# given again for each corner, with its capacitance scaled.
proc scale_corner_estimates {rc_file} {
    global wire_cap_scale
    set channel [open $rc_file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
        set words [regexp -all -inline {\S+} $line]
        set at [lsearch -exact $words -capacitance]
        if {$at < 0} continue
        dict for {corner scale} $wire_cap_scale {
            set value [expr {[lindex $words $at+1] * $scale}]
            {*}[lreplace $words $at+1 $at+1 $value] -corner $corner
        }
    }
}
