set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/final_clocks
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/final/ppmrx.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
set_via_resistance
set block [ord::get_db_block]

# EXTRACTION
# The tree stage's two tables are taken again on the final layout's extracted wires, so that the clock
# check judges the routed tree as well as the estimated one.
read_corner_parasitics $build_dir/final_clocks.spef
set scenes {slow fast}

# CLOCK ARRIVALS
proc sta_pin {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "No single pin is named $name"
    }
    return $pins
}

proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc register_arrivals {clock scene {pattern *}} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
        if {![string match $pattern [get_full_name $pin]]} continue
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set macro_masters {}
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_masters [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $iterm
        }
    }
}
set macro_masters [lsort -unique $macro_masters]

# REGISTER TABLE
set channel [open $report_dir/cts_clocks.txt w]
puts $channel [format "%-8s %-6s %8s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns spread_ns]
foreach clock {clk reg_clk} {
    foreach scene $scenes {
        set times [register_arrivals $clock $scene]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $channel [format "%-8s %-6s %8d %10.3f %10.3f %10.3f %10.3f" $clock $scene [llength $times] \
            $low [mean $times] $high [expr {$high - $low}]]
    }
}
close $channel

# SRAM TABLE
# A pin that no clock reaches leaves an empty arrival, and format stops the stage on it.
set channel [open $report_dir/cts_sram_clock.txt w]
foreach scene $scenes {
    set lane_mean [mean [register_arrivals clk $scene {u_lane\[*}]]
    puts $channel [format "%s corner: lane registers' mean clock arrival %.3f ns" $scene $lane_mean]
    puts $channel [format "%-28s %-6s %-24s %10s %10s %8s" sram pin tap_net arrival_ns offset_ns slew_ns]
    foreach iterm $sram_pins {
        set pin [sta_pin $iterm]
        set time [clock_arrival $pin $scene]
        puts $channel [format "%-28s %-6s %-24s %10.3f %10.3f %8.3f" [string map {\\ {}} [[$iterm getInst] getName]] \
            [[$iterm getMTerm] getName] [string map {\\ {}} [[$iterm getNet] getName]] $time \
            [expr {$time - $lane_mean}] [get_property $pin slew_max_rise]]
    }
    puts $channel ""
}
close $channel
