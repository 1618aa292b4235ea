# POWER_SIGNOFF is the sign-off folder, POWER_OUT the folder written, POWER_LIBS the Liberty files.
set signoff $::env(POWER_SIGNOFF)
set out $::env(POWER_OUT)

# INPUTS
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

proc activity_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

proc write_power {file insts} {
    set stream [open $file w]
    puts $stream "instance\tinternal_w\tswitching_w\tleakage_w"
    foreach inst $insts {
        puts $stream [join [list [string map {\\ {} / .} [get_full_name $inst]] \
            {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
    }
    close $stream
}

# INSTANCES BY KIND
set flop_cells [list sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2]
set flops {}
set macros {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[lsearch -exact $flop_cells $cell] >= 0} {
        lappend flops $inst
    } elseif {[string match RM_IHPSG13_* $cell]} {
        lappend macros $inst
    }
}
puts "FLOPS [llength $flops] MACROS [llength $macros]"

# SRAM PIN TRIALS
# Each trial changes the activity of the enable or clock pins of every SRAM, prints the SRAMs'
# power and puts the recorded activity back before the next one.
set enables {A_MEN A_REN A_WEN B_MEN B_REN B_WEN}
set trial_file [open $out/sram_trials.tsv w]
puts $trial_file "trial\tinstance\tinternal_w\tswitching_w\tleakage_w"
set trials {
    recorded   {}
    duty_half  {enables keep 0.5}
    no_toggle  {enables 0 keep}
    duty_edge  {enables keep edge}
    clock_half {clocks half keep}
    clock_off  {clocks 0 keep}
}
foreach {trial change} $trials {
    set touched {}
    if {$change ne ""} {
        lassign $change group density duty
        foreach macro $macros {
            foreach pin [get_pins -of_objects $macro] {
                set port [lindex [split [get_full_name $pin] /] end]
                set is_clock [expr {$port in {A_CLK B_CLK}}]
                if {($group eq "clocks") != $is_clock} continue
                if {!$is_clock && $port ni $enables} continue
                set name [activity_name $pin]
                if {![info exists ::so::activity($name)]} continue
                lassign $::so::activity($name) old_density old_duty
                set new_density [expr {$density eq "keep" ? $old_density : \
                    ($density eq "half" ? $old_density / 2.0 : $density)}]
                # Edge duty: the share of rising clock edges at which the pin changes, the value that a
                # count of toggles per edge would give in place of the time the pin is high.
                set new_duty [expr {$duty eq "keep" ? $old_duty : \
                    ($duty eq "edge" ? min(1.0, $old_density / 1.50015e8) : $duty)}]
                sta::set_power_pin_activity $pin $new_density $new_duty
                lappend touched $pin $name
            }
        }
    }
    foreach macro $macros {
        puts $trial_file [join [list $trial [string map {\\ {} / .} [get_full_name $macro]] \
            {*}[lrange [sta::instance_power $macro [sta::cmd_scene]] 0 2]] \t]
    }
    foreach {pin name} $touched {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
    }
}
close $trial_file

# FLOPS AS RECORDED
write_power $out/flops_recorded.tsv $flops

# CLOCK PIN SLEWS
set slew_file [open $out/flop_clock_slew.tsv w]
puts $slew_file "instance\tslew_rise_ns\tslew_fall_ns"
set step [expr {max(1, [llength $flops] / 40)}]
for {set index 0} {$index < [llength $flops]} {incr index $step} {
    set inst [lindex $flops $index]
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    puts $slew_file [join [list [string map {\\ {} / .} [get_full_name $inst]] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
}
close $slew_file

# FLOPS WITH DATA AND OUTPUTS STILL
# Every flop pin but CLK keeps its duty and loses its toggles, so that what remains of a flop's
# internal power is its clock pin's.
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq "CLK"} continue
        set name [activity_name $pin]
        if {![info exists ::so::activity($name)]} continue
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
}
write_power $out/flops_clock_only.tsv $flops
puts "POWER SPLIT DONE"
