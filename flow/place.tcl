set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_db $build_dir/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# MODULE GUIDES
# Each lane's cells stay in the logic band under its own SRAM, which reaches halfway to the next
# column or to the core edge; other cells may share the band.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lane_count [expr {$lane_rows * $lane_columns}]
set first_row [[$block findInst "u_lane\[0\].u_hist.u_macro"] getBBox]
set second_row [[$block findInst "u_lane\[$lane_columns\].u_hist.u_macro"] getBBox]
set band_height [expr {[$second_row yMin] - [$first_row yMax]}]
set core [$block getCoreArea]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set macro [[$block findInst "u_lane\[$lane\].u_hist.u_macro"] getBBox]
    set left [$core xMin]
    set right [$core xMax]
    for {set other 0} {$other < $lane_count} {incr other} {
        if {$other / $lane_columns != $lane / $lane_columns || $other == $lane} continue
        set neighbour [[$block findInst "u_lane\[$other\].u_hist.u_macro"] getBBox]
        if {[$neighbour xMax] <= [$macro xMin]} {
            set left [expr {max($left, ([$neighbour xMax] + [$macro xMin]) / 2)}]
        } elseif {[$neighbour xMin] >= [$macro xMax]} {
            set right [expr {min($right, ([$neighbour xMin] + [$macro xMax]) / 2)}]
        }
    }
    set region [odb::dbRegion_create $block "lane_$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [expr {[$macro yMin] - $band_height}] $right [$macro yMin]
    set group [odb::dbGroup_create $region "lane_$lane"]
    set area 0
    set prefix "u_lane\\\[$lane\\\]."
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    puts [format "Guides: lane %d, %.0f um2 of cells in %.0f um2 of band" $lane [expr {$area / $dbu / $dbu}] \
        [expr {double($right - $left) * $band_height / $dbu / $dbu}]]
}

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# SECOND GLOBAL PLACEMENT
global_placement -incremental -density $place_density

# REPAIR
estimate_parasitics -placement
buffer_ports
source $flow_dir/buffer_trees.tcl
detailed_placement
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
# Slack by path group at the slow corner; the register groups are the clocks'.
proc report_groups {groups scene file} {
    set channel [open $file w]
    puts $channel [format "%-14s %10s %12s %8s" group wns_ns tns_ns failing]
    foreach group $groups {
        set worst [find_timing_paths -path_group $group -scenes $scene -path_delay max -group_path_count 1]
        if {![llength $worst]} {
            puts $channel [format "%-14s %10s %12s %8s" [string map {" " _} $group] - - -]
            continue
        }
        set failing [find_timing_paths -path_group $group -scenes $scene -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $failing {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        puts $channel [format "%-14s %10.3f %12.3f %8d" [string map {" " _} $group] [get_property [lindex $worst 0] slack] $tns [llength $failing]]
    }
    close $channel
}

estimate_parasitics -placement
group_path -name sram_read -from [get_cells *u_macro]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
report_groups {clk reg_clk sram_read inputs outputs asynchronous} slow $report_dir/place_groups.txt
report_design_area > $report_dir/place_area.txt

# Cells and area by unit; repair and tree buffers carry no unit name and count as top level.
set units {}
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit "(top)"
    if {[regexp {^([^.]+)\.} [$inst getName] -> prefix]} {
        regsub -all {\\?\[[0-9]+\\?\]} $prefix {[*]} unit
    }
    dict incr units $unit
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $cell_area}]
}
set channel [open $report_dir/place_units.txt w]
puts $channel [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "%-20s %8d %12.0f" $unit [dict get $units $unit] [dict get $area $unit]]
}
close $channel
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/place_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {slew cap fanout} > $report_dir/place_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# CONGESTION
# A trial global route, not saved, shows whether the placement can route.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
