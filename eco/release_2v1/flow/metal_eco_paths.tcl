set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# One corner a session, so that no corner's delays leak into another's.
set corner $::env(PATHS_CORNER)
set corner_libs [dict create \
    slow $slow_libs \
    fast $fast_libs \
    typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
        $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The sign-off's extraction where there is one; before the ECO is routed, every net is estimated
# from the places of its pins, the changed nets with the rest.
if {$::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set source "extracted ([file tail $::env(PATHS_SPEF)])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set source "estimated from placement"
}

# PATHS OF THE CHANGE
# The sticky bit and its read register, the answer's bit 14 through the new OR and beside it the
# count's read part, the register part, which the change leaves, and every path through a net of 2.0
# that the change joins, so that their other loads are timed too.
set rows {
    "sticky bit D"          {u_spare_regs.g_flop[0].u_cell/D} {}
    "status read D"         {u_spare_regs.g_flop[35].u_cell/D} {}
    "answer 14 via new OR" {u_regport.u_core.core_rdata[14]$_DFFE_PN0P_/D} {u_spare_regs.g_or[14].u_cell/X}
    "answer bit 14"         {u_regport.u_core.core_rdata[14]$_DFFE_PN0P_/D} {}
    "count read part 14"    {u_regs.read_losses_q[14]$_DFFE_PN0P_/D} {}
    "register part 14"      {u_regs.read_register_q[14]$_DFFE_PN0P_/D} {}
    "register part"         {u_regs.read_register_q[*]$_DFFE_PN0P_/D} {}
    "through net15556"      {} net15556
    "through _6023_"        {} _6023_
    "through _2362_"        {} _2362_
    "through _6002_"        {} _6002_
    "through net21826"      {} net21826
    "through net21010"      {} net21010
    "through _0667_"        {} _0667_
    "through flop 35 Q"     {} u_spare_regs._0012_
    "through flop 0 Q"      {} u_spare_regs._0030_
}
set channel [open $::env(PATHS_REPORT) w]
puts $channel "# $corner corner, [file rootname [file tail $::env(SDC_FILE)]], $source"
puts $channel [format "%-22s %10s %10s  %s" path setup_ns hold_ns worst_setup_start]
foreach {label end through} $rows {
    set options {}
    if {$end eq ""} {
        set pins [get_nets -quiet $through]
        set options [list -through $pins]
    } else {
        set pins [get_pins -quiet $end]
        set options [list -to $pins]
        if {$through ne ""} {
            set through_pins [get_pins -quiet $through]
            if {![llength $through_pins]} {
                set pins {}
            }
            lappend options -through $through_pins
        }
    }
    if {![llength $pins]} {
        puts $channel [format "%-22s %10s %10s  %s" [string map {" " _} $label] - - "not in this layout"]
        continue
    }
    set slacks {}
    set start -
    foreach delay {max min} {
        set path [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
        if {![llength $path]} {
            lappend slacks untimed
            continue
        }
        lappend slacks [format %.3f [get_property [lindex $path 0] slack]]
        if {$delay eq "max"} {
            set start [get_full_name [get_property [lindex $path 0] startpoint]]
        }
    }
    puts $channel [format "%-22s %10s %10s  %s" [string map {" " _} $label] {*}$slacks $start]
}
close $channel

# Full worst paths into the two new registers, for the record.
set ends [get_pins -quiet {u_spare_regs.g_flop[0].u_cell/D u_spare_regs.g_flop[35].u_cell/D}]
if {[llength $ends]} {
    report_checks -to $ends -path_delay max -fields {capacitance slew fanout} -digits 3 >> $::env(PATHS_REPORT)
    report_checks -to $ends -path_delay min -fields {capacitance slew fanout} -digits 3 >> $::env(PATHS_REPORT)
}
