set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_db $build_dir/3_spares.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
scale_corner_estimates $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# MODULE GUIDES
# Each lane's cells stay in the logic band under its own SRAM, which reaches halfway to the next
# column, but no further than the reach into a channel, so that the channels keep room for the
# top level's routes and the frame bus.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

set lane_macros {}
foreach inst [$block getInsts] {
    if {[regexp {^u_lane\\?\[([0-9]+)\\?\]\.u_hist\.u_macro$} [$inst getName] -> lane]} {
        dict set lane_macros $lane [$inst getBBox]
    }
}
set lane_count [dict size $lane_macros]
set first_row [dict get $lane_macros 0]
set second_row [dict get $lane_macros $lane_columns]
set band_height [expr {[$second_row yMin] - [$first_row yMax]}]

set guides {}
proc add_guide {name x0 y0 x1 y1} {
    global block guides
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    dict set guides $name [odb::dbGroup_create $region $name]
}

set reach [microns $lane_guide_reach]
set side [microns $side_stage_width]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set macro [dict get $lane_macros $lane]
    set left [expr {max([$core xMin] + $side, [$macro xMin] - $reach)}]
    set right [expr {min([$core xMax] - $side, [$macro xMax] + $reach)}]
    dict for {other neighbour} $lane_macros {
        if {$other / $lane_columns != $lane / $lane_columns || $other == $lane} continue
        if {[$neighbour xMax] <= [$macro xMin]} {
            set left [expr {max($left, ([$neighbour xMax] + [$macro xMin]) / 2)}]
        } elseif {[$neighbour xMin] >= [$macro xMax]} {
            set right [expr {min($right, ([$neighbour xMin] + [$macro xMax]) / 2)}]
        }
    }
    if {$lane % $lane_columns == $lane_columns / 2 - 1} {
        set right [expr {min($right, [$macro xMax] + [microns $centre_guide_reach])}]
    } elseif {$lane % $lane_columns == $lane_columns / 2} {
        set left [expr {max($left, [$macro xMin] - [microns $centre_guide_reach])}]
    }
    add_guide lane_$lane $left [expr {[$macro yMin] - $band_height}] $right [$macro yMin]
}

# The frame bus stages sit beside their pins at the west and east edges and in the centre channel,
# over the height of the side pins. The main reset's synchronizer goes to the centre too, so that its
# tree starts in the middle of its loads. The frame bus's and the register port's synchronizers sit
# by their reset pins on the west edge, so that in shift mode, where the bypass multiplexer puts the
# pin onto the reset pins, the wire runs once from the pin to the far loads and never doubles back.
# The register port's reg_clk side joins its synchronizer there, so that the reg_clk tree stays by
# its pins; spread down the west edge, its nets ran round the lane SRAM rows (trial W9).
set bus_low [expr {round([lindex $side_bus_span 0] * [$die dy])}]
set bus_high [expr {round([lindex $side_bus_span 1] * [$die dy])}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
add_guide bus_west [$core xMin] $bus_low [expr {[$core xMin] + $side}] $bus_high
add_guide centre [expr {$centre_x - $side / 2}] $bus_low [expr {$centre_x + $side / 2}] $bus_high
add_guide bus_east [expr {[$core xMax] - $side}] $bus_low [$core xMax] $bus_high
set register_low [expr {round([lindex $west_register_span 0] * [$die dy])}]
set register_high [expr {round([lindex $west_register_span 1] * [$die dy])}]
add_guide register_west [$core xMin] $register_low [expr {[$core xMin] + $side}] $register_high

# Each lane row's copy of the header table fills the centre channel of its band, on both sides of
# the centre guide.
set centre_half [expr {$side / 2}]
for {set row 0} {$row < $lane_count / $lane_columns} {incr row} {
    set west [dict get $lane_macros [expr {$row * $lane_columns + $lane_columns / 2 - 1}]]
    set east [dict get $lane_macros [expr {$row * $lane_columns + $lane_columns / 2}]]
    set x0 [expr {[$west xMax] + [microns $centre_guide_reach]}]
    set x1 [expr {[$east xMin] - [microns $centre_guide_reach]}]
    set y0 [expr {[$west yMin] - $band_height}]
    set y1 [$west yMin]
    if {$y0 < $bus_high && $y1 > $bus_low} {
        add_guide table_$row $x0 $y0 [expr {$centre_x - $centre_half}] $y1
        odb::dbBox_create [[dict get $guides table_$row] getRegion] [expr {$centre_x + $centre_half}] $y0 $x1 $y1
    } else {
        add_guide table_$row $x0 $y0 $x1 $y1
    }
}

# The search controller stays in the north band, as the result bus runs north through the rows, and
# so does the elastic buffer, whose read registers must sit by its SRAMs.
set top_strip 0
dict for {lane macro} $lane_macros {
    set top_strip [expr {max($top_strip, [$macro yMax])}]
}
add_guide north [$core xMin] $top_strip [$core xMax] [$core yMax]

# The slot former and the timing loop close the 5-cycle tracking loop between them, and their
# paths are the deepest of the design, so they share one guide in the south band, centred over
# the bin pins and the templates. Left free, the slot former spread over 1.5 mm of the band and the
# loop sat at its east end. The LOOP register joins them, since its shift and threshold fields
# feed the loop's error sum in the same cycle. Each template's capture register sits in a strip along the template's
# pins, which the tracking guide leaves out; left free, both sets sat by the east template.
set south_top [expr {[$first_row yMin] - $band_height}]
set tracking_half [microns [expr {$tracking_guide_width / 2}]]
set tracking_x0 [expr {$centre_x - $tracking_half}]
set tracking_x1 [expr {$centre_x + $tracking_half}]
set tracking_y0 [expr {[$core yMin] + [microns $bin_stage_height]}]
set strip_top 0
foreach index {0 1} {
    set template [[$block findInst u_corr.u_tmpl$index.u_macro] getBBox]
    set strip_y0 [expr {[$template yMax] + [microns $macro_halo]}]
    set strip_top [expr {$strip_y0 + [microns $capture_strip_height]}]
    add_guide capture_$index [$template xMin] $strip_y0 [$template xMax] $strip_top
    lappend template_edges [$template xMin] [$template xMax]
}
lassign [lsort -integer $template_edges] west_x0 west_x1 east_x0 east_x1
set halo [microns $macro_halo]
add_guide tracking [expr {$west_x1 + $halo}] $tracking_y0 [expr {$east_x0 - $halo}] $south_top
set tracking_region [[dict get $guides tracking] getRegion]
odb::dbBox_create $tracking_region $tracking_x0 $strip_top [expr {$west_x1 + $halo}] $south_top
odb::dbBox_create $tracking_region [expr {$east_x0 - $halo}] $strip_top $tracking_x1 $south_top

# The bin input's first stage sits between the templates, over the south pins.
set bin_half [microns [expr {$south_pin_span / 2 - 10}]]
add_guide bin_stage [expr {$centre_x - $bin_half}] [$core yMin] [expr {$centre_x + $bin_half}] \
    [expr {[$core yMin] + [microns $bin_stage_height]}]

set guide_patterns {
    {^u_lane\[([0-9]+)\]\.} lane_
    {^u_hdr_row\[([0-9]+)\]\.} table_
    {^u_search\.} north
    {^u_ebuf\.} north
    {^u_fbus\.(west_|u_west_gate)} bus_west
    {^u_fbus\.(centre_|u_centre_gate)} centre
    {^u_rst_sync\.} centre
    {^u_fb_rst_sync\.} bus_west
    {^u_reg_rst_sync\.} register_west
    {^u_regport\.u_host\.} register_west
    {^u_fbus\.(fb_out_|u_east_gate)} bus_east
    {^u_bin\.(trk_bins|trk_started|valid_q)} bin_stage
    {^u_(slot|loop)\.} tracking
    {^u_regs\.loop_q\[} tracking
    {^u_corr\.capture([01])\[} capture_
}
set guide_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern guide} $guide_patterns {
        if {![regexp $pattern $name -> index]} continue
        if {[string index $guide end] eq "_"} {
            append guide $index
        }
        [dict get $guides $guide] addInst $inst
        dict incr guide_area $guide [expr {[$master getWidth] * [$master getHeight]}]
        break
    }
}
dict for {guide group} $guides {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set area [expr {[dict exists $guide_area $guide] ? [dict get $guide_area $guide] : 0}]
    puts [format "Guides: %s, %.0f um2 of cells in %.0f um2" $guide [expr {double($area) / $dbu / $dbu}] \
        [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]]
}

# FIRST GLOBAL PLACEMENT
global_placement -routability_driven -density $place_density

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# SECOND GLOBAL PLACEMENT
global_placement -incremental -density $place_density

# The guides end here. The repair's buffers join no guide, and the legalizer would push every one
# of them out of the lane bands.
dict for {guide group} $guides {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# REPAIR
estimate_parasitics -placement
buffer_ports
source $flow_dir/buffer_trees.tcl
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Setup is repaired at the slow corner on placement parasitics. Hold waits for the clock tree.
group_path -name sram_read -from [get_cells *u_macro]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/place_ends_unrepaired.txt
repair_timing -setup -max_passes $setup_repair_passes

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SUPPLY CONNECTIONS
# Tree and repair buffers come without supply connections until the global rules are applied again.
global_connect

# REPORTS
# Slack by path group, setup at the slow corner and hold at the fast one; the register groups are the clocks'.
source $flow_dir/reports.tcl

estimate_parasitics -placement
set path_groups {clk reg_clk sram_read inputs outputs asynchronous}
report_groups $path_groups slow max $report_dir/place_groups.txt
report_groups $path_groups fast min $report_dir/place_hold_groups.txt
report_checks -path_delay max -scenes slow -from [get_clocks reg_clk] -to [get_clocks clk] -group_path_count 3 \
    > $report_dir/place_crossings.txt
report_checks -path_delay max -scenes slow -from [get_clocks clk] -to [get_clocks reg_clk] -group_path_count 3 \
    >> $report_dir/place_crossings.txt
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
