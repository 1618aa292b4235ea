set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)

source $flow_dir/libraries.tcl
read_db $build_dir/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
# A tap pair is two pins, VDD and VSS, across the two wide TopMetal2 straps along its edge. The pins
# are those of release 1.2's outline, 20 um across and 4 um apart. The kit wants 5 um beside a
# TopMetal2 line over 5 um wide along a run over 50 um (rule TM2.bR), so each strap is centred on its
# pins and is 1 um narrower than they are, and a patch of the pin's size joins each pin to its strap.
# Two patches face each other 4 um apart over the pin's 20 um only.
set tap_pair [expr {2 * $tap_pin_width + $tap_pin_spacing}]
set tap_strap_width [expr {$tap_pin_width + $tap_pin_spacing - $tap_strap_spacing}]
set edge_zone [expr {$tap_pair + $top2_strap_pitch / 4}]
# Regular TopMetal2 sets stop short of the north tap pair, whose lower pins are centred at core_height - tap_pair.
set top2_limit [expr {$core_height - $tap_pair - $tap_pin_width / 2 - $top2_strap_width / 2 - $tap_pin_spacing}]
set top2_count [expr {int(floor(($top2_limit - $edge_zone - $top2_strap_pitch / 2) / $top2_strap_pitch)) + 1}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
# A TopMetal1 strap across a macro's side edge gets vias from the macro grid and from the rails
# side by side, which break the TopVia1 cut spacing. The straps, VDD and VSS alternating every half
# pitch, are offset to keep the farthest from every macro's side edges.
set macro_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_edges [expr {([$box xMin] - [$core xMin]) / double($dbu)}] [expr {([$box xMax] - [$core xMin]) / double($dbu)}]
}
set half_pitch [expr {$top1_strap_pitch / 2}]
set top1_offset 0.0
set top1_clearance -1.0
for {set step 0} {$step < 2 * $half_pitch} {incr step} {
    set centre [expr {$step / 2.0}]
    set clearance $half_pitch
    foreach edge $macro_edges {
        set distance [expr {fmod($edge - $centre + 10 * $half_pitch, $half_pitch)}]
        set distance [expr {min($distance, $half_pitch - $distance) - $top1_strap_width / 2}]
        set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $top1_clearance} {
        set top1_clearance $clearance
        set top1_offset $centre
    }
}
puts [format "Power grid: TopMetal1 straps at %.1f um from the core edge, %.1f um clear of the macro edges" \
    $top1_offset $top1_clearance]
if {$top1_clearance < $top1_edge_clearance} {
    error "Power grid: no TopMetal1 offset keeps $top1_edge_clearance um from the macro edges"
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
    -offset $top1_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
    -offset $edge_zone -number_of_straps $top2_count

# Wide TopMetal2 pairs along the north and south edges carry the taps' current into the TopMetal1
# straps. The straps of a pair are one set, centred where the pins of release 1.2 are.
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tap_strap_width -spacing $tap_strap_spacing \
    -pitch [expr {2 * $tap_pair}] -offset 0 -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tap_strap_width -spacing $tap_strap_spacing \
    -pitch [expr {2 * $tap_pair}] -offset [expr {$core_height - $tap_pair}] -number_of_straps 1 -starts_with GROUND
# A second VSS strap above the south pair lowers the drop along the edge, which drives tap current
# sideways through the bottom rows' Metal1 rails. The grid generator drops it within 5 um of another strap.
set second_low [expr {$tap_pair - $tap_pin_width / 2 + $edge_strap_gap}]
set second_high [expr {$edge_zone - $top2_strap_width / 2 - $edge_strap_gap}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width [expr {$second_high - $second_low}] \
    -pitch [expr {2 * $tap_pair}] -offset [expr {($second_low + $second_high) / 2}] -number_of_straps 1 -nets VSS
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps cross the SRAMs' Metal4 supply pins and leave the tracks between them to east-west signals.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Supply enters only at the taps: three pairs on the north edge and two on the south, VDD and VSS
# side by side, each on its own net's wide edge strap.
set tech [[ord::get_db] getTech]
set top2 [$tech findLayer TopMetal2]
proc edge_strap {net_name side} {
    global block top2 dbu tap_strap_width
    set best {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top2 || [$box isVia] || abs([$box getDY] - $tap_strap_width * $dbu) > 1} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$best eq "" || ($side eq "north" ? $y > [lindex $best 0] : $y < [lindex $best 0])} {
                set best [list $y [$box yMin] [$box yMax]]
            }
        }
    }
    if {$best eq ""} {
        error "pdn: no $side edge strap on $net_name"
    }
    return [lrange $best 1 2]
}

proc add_tap {net_name x side} {
    global block dbu top2 tap_length tap_pin_width
    lassign [edge_strap $net_name $side] y_low y_high
    # The pin is centred on its strap and is wider than it.
    set centre_y [expr {($y_low + $y_high) / 2}]
    set y_low [expr {$centre_y - round($tap_pin_width / 2 * $dbu)}]
    set y_high [expr {$centre_y + round($tap_pin_width / 2 * $dbu)}]
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    set half [expr {round($tap_length / 2 * $dbu)}]
    # Pins stay on the 5 nm manufacturing grid.
    set centre [expr {round($x * $dbu / 10.0) * 10}]
    odb::dbBox_create $pin $top2 [expr {$centre - $half}] $y_low [expr {$centre + $half}] $y_high
    $pin setPlacementStatus FIRM
    # The patch under the pin: the net's metal over the whole pin.
    set patch [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $patch $top2 [expr {$centre - $half}] $y_low [expr {$centre + $half}] $y_high STRIPE
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
foreach point $tap_points_north {
    foreach net_name {VDD VSS} {
        add_tap $net_name [expr {$core_x0 + $point * $core_width}] north
    }
}
foreach point $tap_points_south {
    foreach net_name {VDD VSS} {
        add_tap $net_name [expr {$core_x0 + $point * $core_width}] south
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
