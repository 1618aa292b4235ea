set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/final

source $flow_dir/libraries.tcl
read_db $build_dir/8_eco2.odb

# SECOND SOUTH VDD STRAP
# It halves the drop along the south VDD edge strap, which drives tap current sideways through the
# bottom rows' Metal1 rails, as the second VSS strap does for VSS. It lies on TopMetal2 above every
# signal layer, so it is added after routing and leaves the routed layout as it is. Built with the rest
# of the grid, it moved five cells in the clock tree's repair and cost 6 ps of setup (trial G3).
set tap_pair [expr {2 * $tap_pin_width + $tap_pin_spacing}]
set edge_zone [expr {$tap_pair + $top2_strap_pitch / 4}]
set vdd_low [expr {$edge_zone + $top2_strap_width / 2 + $edge_strap_gap}]
set vdd_high [expr {$edge_zone + $top2_strap_pitch / 2 - $top2_strap_width / 2 - $edge_strap_gap}]
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name south_vdd -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid south_vdd -layer TopMetal2 -width [expr {$vdd_high - $vdd_low}] \
    -pitch [expr {2 * $tap_pair}] -offset [expr {($vdd_low + $vdd_high) / 2}] -number_of_straps 1 -nets VDD
add_pdn_connect -grid south_vdd -layers {TopMetal1 TopMetal2}
pdngen
check_power_grid -net VDD

# The netlist leaves the fill cells out, since they have no connections but the supplies.
write_verilog -remove_cells [get_lib_cells $fill_cells] $build_dir/final/ppmrx.v
write_def $build_dir/final/ppmrx.def
