set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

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
check_placement -verbose

# TIMING ON EXTRACTED ROUTES
read_corner_parasitics $build_dir/metal_eco.spef
group_path -name sram_read -from [get_cells *u_macro]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
source $flow_dir/reports.tcl
set path_groups {clk reg_clk sram_read inputs outputs asynchronous}
report_groups $path_groups slow max $report_dir/metal_eco_groups.txt
report_groups $path_groups fast min $report_dir/metal_eco_hold_groups.txt
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/metal_eco_ends.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -format end > $report_dir/metal_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/metal_eco_electrical.txt

# ROUTE SUMMARY
# The router's own checker reads the spliced layout, where the branches meet the kept wires of their
# nets; the scratch session never saw those junctions.
file delete $report_dir/metal_eco_drc.rpt
drt::check_drc -output_file $report_dir/metal_eco_drc.rpt
set violations none
if {[file exists $report_dir/metal_eco_drc.rpt]} {
    set violations 0
    set channel [open $report_dir/metal_eco_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
set antennas [check_antennas -report_file $report_dir/metal_eco_antennas.txt]
set channel [open $report_dir/metal_eco_summary.txt w]
puts $channel [format "%-28s %10s" "router violations" $violations]
puts $channel [format "%-28s %10d" "antenna nets" $antennas]
close $channel

# DATABASE AND NETLIST OF RELEASE 2.1
write_db $build_dir/metal_eco.odb
write_verilog -remove_cells [get_lib_cells $fill_cells] $build_dir/final/ppmrx.v
