set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
scale_corner_estimates $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
group_path -name sram_read -from [get_cells *u_macro]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

# The SRAMs' LEFs carry the gate areas of their inputs and the diffusion areas of their outputs, so
# the antenna check judges the nets across their edges like any other, and only the repair adds diodes.
set block [ord::get_db_block]
set cell_counts [list tree [llength [$block getInsts]]]

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK TRUNKS
# The SRAM rows block Metal1 to Metal4, so a net of the tree whose loads lie in different bands
# crosses a row in a column gap. Routed among the signals, such a net can be pushed round through
# the centre channel, which the tree stage cannot foresee. Each clock net that spans more than
# trunk_min_span gets a bound on its length near its span, and the router takes those nets first.
source $flow_dir/route_bounds.tcl
set route_length_limits [route_length_bounds [$block getNets]]
puts "Clock trunks: [dict size $route_length_limits] nets get a bound on their length"
source $::env(CLOCK_ROUTE_HOOK)

# GLOBAL ROUTE
file delete $report_dir/grt_congestion.rpt
if {$groute_allow_congestion} {
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/grt_congestion.rpt
} else {
    global_route -verbose -congestion_report_file $report_dir/grt_congestion.rpt
}

# Total overflow of the route, summed over the congested gcell edges of its report. Without the
# report the figures read "none", not 0.
set overflow none
set edges none
if {[file exists $report_dir/grt_congestion.rpt]} {
    set overflow 0
    set edges 0
    set channel [open $report_dir/grt_congestion.rpt]
    foreach line [split [read $channel] \n] {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
            incr edges
        }
    }
    close $channel
}

# ANTENNA REPAIR
set antennas_before [check_antennas -report_file $report_dir/grt_antennas_before.txt]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antennas_after [check_antennas -report_file $report_dir/grt_antennas.txt]
lappend cell_counts antenna_repair [llength [$block getInsts]]
check_placement -verbose
global_connect

set channel [open $report_dir/grt_summary.txt w]
puts $channel [format "%-34s %10s" "overflow, tracks" $overflow]
puts $channel [format "%-34s %10s" "congested gcell edges" $edges]
puts $channel [format "%-34s %10d" "antenna nets before repair" $antennas_before]
puts $channel [format "%-34s %10d" "antenna nets after repair" $antennas_after]
set last ""
foreach {step count} $cell_counts {
    puts $channel [format "%-34s %10d %8s" "cells after $step" $count [expr {$last eq "" ? "" : "+[expr {$count - $last}]"}]]
    set last $count
}
close $channel

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing

source $flow_dir/reports.tcl

set path_groups {clk reg_clk sram_read inputs outputs asynchronous}
report_groups $path_groups slow max $report_dir/grt_groups_unrepaired.txt
report_groups $path_groups fast min $report_dir/grt_hold_groups_unrepaired.txt

# TIMING REPAIR ON GLOBAL ROUTES
# Global routes are longer than the placement's estimates, and detours through the channels load
# some drivers past their slew and capacitance limits. Those and both timing checks are repaired
# again here, with the routes of the changed nets redone incrementally.
global_route -start_incremental
# Long routes through the channels are rebuffered before their slew reaches Liberty's limit,
# since a slow edge over a millimetre costs far more than its buffers.
set_max_transition $data_max_slew [current_design]
repair_design
repair_timing -setup -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
set channel [open $report_dir/grt_summary.txt a]
puts $channel [format "%-34s %10d" "cells after timing repair" [llength [$block getInsts]]]
close $channel
estimate_parasitics -global_routing
report_groups $path_groups slow max $report_dir/grt_groups.txt
report_groups $path_groups fast min $report_dir/grt_hold_groups.txt
report_checks -path_delay max -scenes slow -path_group sram_read -group_path_count 3 > $report_dir/grt_sram_read.txt
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/grt_ends.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -format end > $report_dir/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt

# SRAM CLOCK ARRIVAL
# Each SRAM clock pin against the lane registers' mean arrival, midway between early and late.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set channel [open $report_dir/grt_sram_clock.txt w]
foreach scene {slow fast} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![string match {u_lane\[*} [get_full_name $pin]]} continue
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set lane_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts $channel [format "%s corner: lane registers' mean clock arrival %.3f ns" $scene $lane_mean]
    puts $channel [format "%-28s %-6s %10s %10s" sram pin arrival_ns offset_ns]
    set offsets {}
    foreach pin [get_pins {*u_macro/A_CLK *u_macro/B_CLK}] {
        set time [clock_arrival $pin $scene]
        if {$time eq ""} {
            error "SRAM clocks: no clock reaches [get_full_name $pin]"
        }
        lappend offsets [expr {$time - $lane_mean}]
        puts $channel [format "%-28s %-6s %10.3f %10.3f" [get_full_name [$pin instance]] \
            [get_property $pin name] $time [lindex $offsets end]]
    }
    puts $channel [format "%s corner: SRAM offset from %.3f to %.3f ns\n" $scene \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
close $channel

write_db $build_dir/6_grt.odb
write_def $build_dir/6_grt.def
write_guides $build_dir/6_grt.guide
