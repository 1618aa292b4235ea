set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_db $build_dir/6_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
scale_corner_estimates $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# DETAILED ROUTE
# A trial run may end the route early with DROUTE_END_ITER.
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set droute_end_iter $::env(DROUTE_END_ITER)
}
set_thread_count $::env(THREADS)
file delete $report_dir/drt_drc.rpt
detailed_route -output_drc $report_dir/drt_drc.rpt -droute_end_iter $droute_end_iter \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect

# REPORTS
# Router violations are counted from its report, one 'violation type' entry each. Without the
# report the count reads "none", not 0.
set violations none
if {[file exists $report_dir/drt_drc.rpt]} {
    set violations 0
    set channel [open $report_dir/drt_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
set antennas [check_antennas -report_file $report_dir/drt_antennas.txt]
set channel [open $report_dir/drt_summary.txt w]
puts $channel [format "%-28s %10s" "router violations" $violations]
puts $channel [format "%-28s %10d" "antenna nets" $antennas]
puts $channel [format "%-28s %10d" "iterations allowed" $droute_end_iter]
close $channel

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

# TIMING ON EXTRACTED ROUTES
# The databases are written first, since extraction drops the router's patches.
read_corner_parasitics $build_dir/7_route.spef
group_path -name sram_read -from [get_cells *u_macro]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
source $flow_dir/reports.tcl
set path_groups {clk reg_clk sram_read inputs outputs asynchronous}
report_groups $path_groups slow max $report_dir/drt_groups.txt
report_groups $path_groups fast min $report_dir/drt_hold_groups.txt
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/drt_ends.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -format end > $report_dir/drt_hold.txt
