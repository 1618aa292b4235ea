set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_db $build_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ISLANDS
# The RTL names every spare cell by its island (u_spare_regs.g_nand[3].u_cell and its tie cell
# u_spare_regs.g_nand[3].u_tie). The ties of the REVISION register's metal field join the register
# file's island, each bit's pair side by side.
set islands {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_spare_port|u_spare_regs|u_spare_corr|u_spare_metric|u_spare_ebuf|u_spare_fbus|u_spare_row\[[0-9]+\]\.u_(west|east|table))\.(g_[a-z0-9]+\[[0-9]+\])\.u_(cell|tie)$} \
            $name -> island - group part]} {
        dict lappend islands $island [list $group $part $inst]
    } elseif {[regexp {^u_metal_revision\[([0-9]+)\]\.u_bit\.u_(high|low)$} $name -> bit part]} {
        dict lappend islands u_spare_regs [list metal_$bit $part $inst]
    } elseif {[string match u_spare* $name] || [string match u_metal_revision* $name]} {
        error "Spares: $name belongs to no island"
    }
}

# FLOORPLAN QUERIES
set lane_macros {}
foreach inst [$block getInsts] {
    if {[regexp {^u_lane\\?\[([0-9]+)\\?\]\.u_hist\.u_macro$} [$inst getName] -> lane]} {
        dict set lane_macros $lane [$inst getBBox]
    }
}
set lane_rows [expr {[dict size $lane_macros] / $lane_columns}]
set first_row [dict get $lane_macros 0]
set band_height [expr {[[dict get $lane_macros $lane_columns] yMin] - [$first_row yMax]}]
set south_top [expr {[$first_row yMin] - $band_height}]
set west_template [[$block findInst u_corr.u_tmpl0.u_macro] getBBox]
set east_template [[$block findInst u_corr.u_tmpl1.u_macro] getBBox]
set ebuf_macro [[$block findInst u_ebuf.u_mem_lo.u_macro] getBBox]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set top_strip 0
dict for {lane macro} $lane_macros {
    set top_strip [expr {max($top_strip, [$macro yMax])}]
}
set die [$block getDieArea]
set bus_middle [expr {round(([lindex $side_bus_span 0] + [lindex $side_bus_span 1]) / 2 * [$die dy])}]
set half_side [expr {[microns $side_stage_width] / 2}]
set gap [microns $spare_island_gap]
set register_pins {}
foreach bterm [$block getBTerms] {
    if {[string match reg_* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend register_pins [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
if {$register_pins eq ""} {
    error "Spares: no reg_* pin is placed"
}
set register_low [tcl::mathfunc::min {*}$register_pins]

# Each island's anchor, which is its centre or the edge that faces the macro or stage that it stands
# by, spare_island_gap from that macro's or stage's edge. The register port's island sits inside the
# west edge just below the reg_* pins, where it leaves the way from the pins to the port's logic free
# (in front of the pins it made the port's nets run round it, trial W5). The south
# band holds the correlator's island by the west template, the
# metric unit's west of it, and the register file's east of the east template, where the register
# file's read registers and the mode controller sit. Each lane row has an island in the gap between
# columns 0 and 1 and between 2 and 3, and one in the centre channel for its header table copy,
# west of the frame bus's centre stage. The frame bus's island sits east of that stage, and the
# elastic buffer's between the last lane row and its own SRAMs.
set south_middle [expr {([$core yMin] + $south_top) / 2}]
dict set centres u_spare_port [list below [expr {[$core xMin] + 2 * $half_side + $gap}] [expr {$register_low - $gap}]]
dict set centres u_spare_corr [list west [expr {[$west_template xMin] - $gap}] $south_middle]
dict set centres u_spare_metric [list centre [expr {([$core xMin] + [$west_template xMin]) / 2 - $gap}] $south_middle]
dict set centres u_spare_regs [list east [expr {[$east_template xMax] + $gap}] $south_middle]
for {set row 0} {$row < $lane_rows} {incr row} {
    set base [expr {$row * $lane_columns}]
    set band_top [[dict get $lane_macros $base] yMin]
    set band_middle [expr {$band_top - $band_height / 2}]
    set west_gap [expr {([[dict get $lane_macros $base] xMax] + [[dict get $lane_macros [expr {$base + 1}]] xMin]) / 2}]
    set east_gap [expr {([[dict get $lane_macros [expr {$base + 2}]] xMax] + [[dict get $lane_macros [expr {$base + 3}]] xMin]) / 2}]
    set channel_west [[dict get $lane_macros [expr {$base + 1}]] xMax]
    dict set centres "u_spare_row\[$row\].u_west" [list centre $west_gap $band_middle]
    dict set centres "u_spare_row\[$row\].u_east" [list centre $east_gap $band_middle]
    dict set centres "u_spare_row\[$row\].u_table" [list west [expr {$centre_x - $half_side - $gap}] $band_middle]
}
set channel_east [[dict get $lane_macros [expr {$lane_columns / 2}]] xMin]
dict set centres u_spare_fbus [list east [expr {$centre_x + $half_side + $gap}] $bus_middle]
dict set centres u_spare_ebuf [list centre $centre_x [expr {($top_strip + [$ebuf_macro yMin]) / 2}]]

# PLACEMENT
# Cells go row by row, each tie cell beside the cell it holds, with a site between groups. An
# island is about square at the density of spare_island_density. It is FIRM, so that placement,
# the tree's legalization, repair and filling leave it, while the tree builder can still connect the
# flops' clock pins.
set site_width_dbu [microns $site_width]
set row_height_dbu [microns $row_height]

proc row_at {y x0 x1} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return NULL
}

set report [open $report_dir/spares_placed.txt w]
puts $report [format "%-26s %6s %10s %10s %10s %10s" island cells x0_um y0_um x1_um y1_um]
set placed_boxes {}
dict for {island members} $islands {
    if {![dict exists $centres $island]} {
        error "Spares: no place is defined for $island"
    }
    lassign [dict get $centres $island] side anchor_x anchor_y
    set groups {}
    set area 0
    foreach member [lsort -dictionary -index 0 $members] {
        lassign $member group part inst
        dict lappend groups $group $inst
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set side_length [expr {sqrt($area / $spare_island_density)}]
    set width [expr {int(ceil($side_length / $site_width_dbu)) * $site_width_dbu}]
    set rows [expr {int(ceil($side_length / $row_height_dbu))}]
    set y_middle $anchor_y
    switch $side {
        west { set x0 [expr {$anchor_x - $width}] }
        east { set x0 $anchor_x }
        centre { set x0 [expr {$anchor_x - $width / 2}] }
        below {
            set x0 $anchor_x
            set y_middle [expr {$anchor_y - $rows * $row_height_dbu / 2}]
        }
    }
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width_dbu) * $site_width_dbu}]
    set y0 [expr {[$core yMin] + (($y_middle - $rows * $row_height_dbu / 2 - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
    set x $x0
    set y $y0
    set row [row_at $y $x0 [expr {$x0 + $width}]]
    foreach {group insts} $groups {
        set group_width 0
        foreach inst $insts {
            incr group_width [[$inst getMaster] getWidth]
        }
        if {$x + $group_width > $x0 + $width} {
            set x $x0
            incr y $row_height_dbu
            set row [row_at $y $x0 [expr {$x0 + $width}]]
        }
        if {$row eq "NULL"} {
            error "Spares: $island runs off the rows at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
        }
        foreach inst $insts {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
        incr x $site_width_dbu
    }
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y + $row_height_dbu}]
    foreach {other box} $placed_boxes {
        lassign $box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
            error "Spares: $island overlaps $other"
        }
    }
    set halo [microns $macro_halo]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x0 < [$box xMax] + $halo && $x1 > [$box xMin] - $halo && $y0 < [$box yMax] + $halo && $y1 > [$box yMin] - $halo} {
            error "Spares: $island overlaps [$inst getName] or its halo"
        }
    }
    lappend placed_boxes $island [list $x0 $y0 $x1 $y1]
    puts $report [format "%-26s %6d %10.2f %10.2f %10.2f %10.2f" $island [llength $members] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $report

# DO-NOT-TOUCH
# Spare gates, buffers and every tie cell with its net are kept from repair and buffering. The
# flops are left free, since the tree builder must connect their clock pins.
set touched 0
dict for {island members} $islands {
    foreach member $members {
        lassign $member group part inst
        if {[regexp {^g_flop} $group] && $part eq "cell"} continue
        $inst setDoNotTouch 1
        incr touched
        if {$part in {tie low}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
}
puts "Spares: [dict size $islands] islands placed, $touched cells set do-not-touch"

write_db $build_dir/3_spares.odb
write_def $build_dir/3_spares.def
