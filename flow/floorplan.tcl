set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
if {$outline_def ne ""} {
    set outline_def [file normalize [file join $flow_dir .. $outline_def]]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
source $flow_dir/libraries.tcl
read_verilog $build_dir/synth/ppmrx.v
link_design ppmrx
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Synthesis buffers were chosen before the cells had places; the repair after placement buffers anew.
# Spare cells are kept out of it, the flops aside, which the scan swap replaces.
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_spare* $name] && ![string match *.g_flop*.u_cell $name]} {
        $inst setDoNotTouch 1
    } elseif {[string match u_metal_revision* $name]} {
        $inst setDoNotTouch 1
    }
}
remove_buffers

# CORE SIZE
# Flops count at the area of their scan twins, since the swap follows the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit "(top)"
    regexp {^([^.]+)\.} [$inst getName] -> unit
    set name [$master getName]
    if {[dict exists $scan_flop_map $name]} {
        set master [$db findMaster [dict get $scan_flop_map $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
    }
}
set lane_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_lane\\?\[[0-9]+\\?\]\.u_hist\.u_macro$} [$inst getName]]} {
        incr lane_count
    }
}
if {$lane_count ni {8 12 16}} {
    error "Floorplan: $lane_count lane SRAMs, where the array takes 8, 12 or 16"
}
set lane_rows [expr {$lane_count / $lane_columns}]
puts "Floorplan: $lane_count lanes in $lane_rows rows of $lane_columns"

set lane_array_width [expr {$lane_columns * $lane_macro_width + 2 * $column_gap + $centre_channel + 2 * $edge_channel}]
if {$outline_def ne ""} {
    source $flow_dir/outline.tcl
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    if {$core_width < $lane_array_width} {
        puts "Floorplan: the core is widened from [format %.1f $core_width] to the lane array's $lane_array_width um"
        set core_width $lane_array_width
    }
    set core_height [expr {$core_area / $core_width}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
    set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
        $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

# TRACKS
# The cells' grid is 0.48 by 0.42 on every routing layer below the thick metals.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set lane_macro_height [expr {[[$db findMaster $lane_macro] getHeight] / double($dbu)}]
set spare [expr {($core_width - $lane_array_width) / 3}]
set column_x [list [expr {$core_x0 + $edge_channel + $spare}]]
lappend column_x [expr {[lindex $column_x 0] + $lane_macro_width + $column_gap}]
lappend column_x [expr {[lindex $column_x 1] + $lane_macro_width + $centre_channel + $spare}]
lappend column_x [expr {[lindex $column_x 2] + $lane_macro_width + $column_gap}]
# The north and south bands hold their units' cells at a moderate density beside their macros, and
# the lane tiles share what is left.
proc band_logic {units} {
    global unit_area core_width edge_band_density edge_band_logic
    set area 0.0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set area [expr {$area + [dict get $unit_area $unit]}]
        }
    }
    return [expr {max($edge_band_logic, $area / $core_width / $edge_band_density)}]
}
set template_height [expr {[[$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getHeight] / double($dbu)}]
set south_band [expr {$edge_channel + $template_height + [band_logic $south_units]}]
set north_band [expr {$edge_channel + $lane_macro_height + [band_logic $north_units]}]
puts [format "Floorplan: south band %.2f um, north band %.2f um" $south_band $north_band]
set tile_height [expr {($core_height - $south_band - $north_band) / $lane_rows}]
set lane_band [expr {$tile_height - $lane_macro_height}]
puts [format "Floorplan: lane tile %.2f um high, logic band %.2f um" $tile_height $lane_band]

for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x [snap [lindex $column_x [expr {$lane % $lane_columns}]] $site_width]
    set y [expr {$core_y0 + [snap [expr {$south_band + ($lane / $lane_columns) * $tile_height + $lane_band}] $row_height]}]
    place_macro -macro_name "u_lane\[$lane\].u_hist.u_macro" -location [list $x $y] -orientation R0 -exact
}

# The elastic buffer sits north, either side of the decoder pins, pins down to its logic.
set y [expr {$core_y1 - [snap [expr {$edge_channel + $lane_macro_height}] $row_height]}]
set x [snap [expr {$centre_x - $centre_channel / 2 - $lane_macro_width}] $site_width]
place_macro -macro_name u_ebuf.u_mem_lo.u_macro -location [list $x $y] -orientation R0 -exact
set x [snap [expr {$centre_x + $centre_channel / 2}] $site_width]
place_macro -macro_name u_ebuf.u_mem_hi.u_macro -location [list $x $y] -orientation R0 -exact

# The template memories sit south, either side of the bin pins, mirrored so that their pins face up.
set template [$block findInst u_corr.u_tmpl0.u_macro]
set template_width [expr {[[$template getMaster] getWidth] / double($dbu)}]
set y [expr {$core_y0 + [snap $edge_channel $row_height]}]
set x [snap [expr {$centre_x - $south_pin_span / 2 - $template_width}] $site_width]
place_macro -macro_name u_corr.u_tmpl0.u_macro -location [list $x $y] -orientation MX -exact
set x [snap [expr {$centre_x + $south_pin_span / 2}] $site_width]
place_macro -macro_name u_corr.u_tmpl1.u_macro -location [list $x $y] -orientation MX -exact

# HALOS
# The rows are cut around each macro, so the halo stays free of cells; the instance keeps it on record.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
if {$outline_def eq ""} {
    proc span {from to} {
        return "[format %.2f $from]-[format %.2f $to]"
    }
    set die_centre [expr {$die_width / 2}]
    set_io_pin_constraint -pin_names {clk rst_n fe_bins[*] fe_valid} \
        -region bottom:[span [expr {$die_centre - $south_pin_span / 2 + 10}] [expr {$die_centre + $south_pin_span / 2 - 10}]]
    set_io_pin_constraint -pin_names {scan_en test_mode scan_in[*] scan_out[*]} \
        -region bottom:[span [expr {[lindex $scan_pin_span 0] * $die_width}] [expr {[lindex $scan_pin_span 1] * $die_width}]]
    set_io_pin_constraint -pin_names {dec_data[*] dec_valid dec_first dec_order[*] dec_ready} \
        -region top:[span [expr {$die_centre - $north_pin_span / 2}] [expr {$die_centre + $north_pin_span / 2}]]
    set_io_pin_constraint -pin_names {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} \
        -region left:[span [expr {[lindex $west_register_span 0] * $die_height}] [expr {[lindex $west_register_span 1] * $die_height}]]
    set_io_pin_constraint -pin_names {fb_in_data[*] fb_in_valid fb_rst_n} \
        -region left:[span [expr {[lindex $side_bus_span 0] * $die_height}] [expr {[lindex $side_bus_span 1] * $die_height}]]
    set_io_pin_constraint -pin_names {fb_out_data[*] fb_out_valid} \
        -region right:[span [expr {[lindex $side_bus_span 0] * $die_height}] [expr {[lindex $side_bus_span 1] * $die_height}]]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 100
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
