set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "8_eco"}]
read_db $build_dir/$eco_from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
scale_corner_estimates $platform_dir/setRC.tcl
set_via_resistance
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
group_path -name sram_read -from [get_cells *u_macro]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
source $flow_dir/reports.tcl
set path_groups {clk reg_clk sram_read inputs outputs asynchronous}
set block [ord::get_db_block]

# TIMING ON THE ROUTED LAYOUT
read_corner_parasitics $build_dir/${eco_to}_routed.spef
report_groups $path_groups slow max $report_dir/eco_groups_unrepaired.txt
report_groups $path_groups fast min $report_dir/eco_hold_groups_unrepaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_unrepaired.txt

# What each net connects and where each cell stands, to find the wires that the repair breaks.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc cell_places {} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [cell_places]

# REPAIR
# The fill comes out so that the repair's cells find room, and the routes of changed nets are redone.
remove_fillers
global_route -start_incremental

# In shift mode the reset synchronizers' test bypass puts the reset ports straight onto the flops'
# resets, under the same one-period bound. The flow's constraints time both paths through the
# bypass multiplexers; the bypass alone is repaired first, and the repair of both follows.
set_case_analysis 1 [get_ports test_mode]
report_checks -path_delay max -scenes slow -from [get_ports {rst_n fb_rst_n reg_rst_n}] -group_path_count 3 \
    > $report_dir/eco_bypass_unrepaired.txt
repair_timing -setup -max_passes $setup_repair_passes
report_checks -path_delay max -scenes slow -from [get_ports {rst_n fb_rst_n reg_rst_n}] -group_path_count 3 \
    > $report_dir/eco_bypass.txt
unset_case_analysis [get_ports test_mode]
# Hold cells that the earlier stages put in on estimated wires can sit on a path that now misses
# setup, at an end whose hold slack is larger than their delay. Those come out first; the hold
# repair at the end pads again any end that needs it.
proc hold_cell_delays {path} {
    set delays {}
    set input_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -quiet -of_objects $pin]
        if {![llength $inst] || ![string match hold* [get_full_name $inst]]} continue
        if {[get_property $pin direction] eq "input"} {
            set input_arrival [get_property $point arrival]
        } elseif {$input_arrival ne ""} {
            dict set delays [get_full_name $inst] [expr {[get_property $point arrival] - $input_arrival}]
        }
    }
    return $delays
}

# A cell off the end's worst hold path counts with its delay at the slow corner, which is larger.
proc late_hold_cells {setup_margin hold_margin} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set late [hold_cell_delays $path]
        if {![dict size $late]} continue
        set early [find_timing_paths -path_delay min -scenes fast -to [get_property $path endpoint] -group_path_count 1]
        if {![llength $early]} continue
        set fast [hold_cell_delays [lindex $early 0]]
        set delay 0.0
        dict for {cell slow_delay} $late {
            set delay [expr {$delay + ([dict exists $fast $cell] ? [dict get $fast $cell] : $slow_delay)}]
        }
        if {[get_property [lindex $early 0] slack] > $delay + $hold_margin} {
            lappend cells {*}[dict keys $late]
        }
    }
    return [lsort -unique $cells]
}

set late_cells [late_hold_cells $eco_setup_margin $hold_margin]
puts "ECO: [llength $late_cells] hold cells on late paths come out"
if {[llength $late_cells]} {
    remove_buffers {*}$late_cells
}

# Long routes through the channels are rebuffered before their slew reaches Liberty's limit,
# since a slow edge over a millimetre costs far more than its buffers.
set_max_transition $data_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# A net whose pins changed, or whose cells moved, loses its wires and is routed again.
set touched {}
dict for {name place} [cell_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: [dict size $touched] nets changed, $rerouted of them lose their wires"

# A rerouted net that spans far keeps near its span, as the clock trunks do, so that it cannot take
# the long way round an SRAM row: a write-data net of the register file went 3.5 mm round one and
# missed setup by 0.49 ns on the first layout with the balanced clock tree.
source $flow_dir/route_bounds.tcl
set rerouted_nets {}
foreach name [dict keys $touched] {
    lappend rerouted_nets [$block findNet $name]
}
set route_length_limits [route_length_bounds $rerouted_nets SIGNAL]
puts "ECO: [dict size $route_length_limits] rerouted nets get a bound on their length"
source $::env(CLOCK_ROUTE_HOOK)
global_route -end_incremental
global_connect

set_thread_count $::env(THREADS)
file delete $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $droute_end_iter \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# REPORTS
set violations none
if {[file exists $report_dir/eco_drc.rpt]} {
    set violations 0
    set channel [open $report_dir/eco_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
set channel [open $report_dir/eco_summary.txt w]
puts $channel [format "%-28s %10s" "router violations" $violations]
puts $channel [format "%-28s %10d" "antenna nets" $antennas]
puts $channel [format "%-28s %10d" "nets rerouted" $rerouted]
puts $channel [format "%-28s %10d" "cells" [llength [$block getInsts]]]
close $channel

write_db $build_dir/$eco_to.odb
write_def $build_dir/$eco_to.def

# TIMING ON EXTRACTED ROUTES
# The databases are written first, since extraction drops the router's patches.
read_corner_parasitics $build_dir/$eco_to.spef
report_groups $path_groups slow max $report_dir/eco_groups.txt
report_groups $path_groups fast min $report_dir/eco_hold_groups.txt
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/eco_ends.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -format end > $report_dir/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
