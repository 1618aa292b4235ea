set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/final

source $flow_dir/libraries.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
scale_corner_estimates $platform_dir/setRC.tcl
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
set db [ord::get_db]

# STATE OF RELEASE 1.1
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [cell_places]
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Timing and clock arrivals of the start layout, on the same extraction and estimates as the end.
source $flow_dir/eco1_clocks.tcl
read_corner_parasitics $build_dir/start.spef
report_groups $path_groups slow max $report_dir/start_groups.txt
report_groups $path_groups fast min $report_dir/start_hold_groups.txt
write_clock_reports $report_dir/clocks_start_extracted

# CLOCK NET CANDIDATES
set eco_parent_hold 0.13        ;# ns, least hold slack of paths that a parent's registers capture
set eco_leaf_gap 0.15           ;# ns, farthest estimate from the median leaf arrival
# The parent is the net whose registers launch paths with the most setup slack, among those within
# twice the reach that have room for one more load and whose leaves' arrival, plus the wire to the
# new leaf, is near the median leaf arrival. Only nets driven by strong buffers take a new leaf,
# one each, since a weak driver slows the leaves it has.
# Arrivals and slacks are those of 1.1, on the start layout's extraction.
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [net_loads $net]
    if {![llength $loads]} continue
    set feeds_leaves 1
    foreach load $loads {
        if {![string match clkbuf_leaf_*_clk [[$load getInst] getName]]
                || [string match *_reg_clk [[$load getInst] getName]]} {
            set feeds_leaves 0
            break
        }
    }
    set driver [net_driver $net]
    if {!$feeds_leaves || $driver eq "NULL"} continue
    if {![regexp {^sg13g2_buf_(8|16)$} [[[$driver getInst] getMaster] getName]]} continue
    set arrival [clock_arrival [sta_pin [[[lindex $loads 0] getInst] findITerm X]] slow]
    if {$arrival eq ""} continue
    # One more load makes these registers' clock a little later: paths that they launch lose setup
    # slack, and paths that they capture lose hold slack, so nets whose registers have little of
    # either are left out.
    set registers {}
    foreach leaf $loads {
        foreach sink [net_loads [[[$leaf getInst] findITerm X] getNet]] {
            lappend registers [string map {\\ {} [ \\[ ] \\]} [[$sink getInst] getName]]
        }
    }
    set cells [get_cells $registers]
    if {[llength $cells] != [llength $registers]} {
        error "ECO: [llength $registers] registers below [$net getName], [llength $cells] found by the timer"
    }
    set launch [find_timing_paths -from $cells -path_delay max -scenes slow -group_path_count 1]
    set capture [find_timing_paths -to $cells -path_delay min -scenes fast -group_path_count 1]
    set setup_slack 1e9
    foreach path $launch {
        set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
    }
    set hold_slack 1e9
    foreach path $capture {
        set hold_slack [expr {min($hold_slack, [get_property $path slack])}]
    }
    if {$hold_slack < $eco_parent_hold} continue
    lassign [[$driver getInst] getLocation] dx dy
    lappend candidates [list $net $dx $dy $arrival $setup_slack]
}
estimate_parasitics -placement
write_clock_reports $report_dir/clocks_start

# The fill comes out for the new cells' placement and goes back where no new cell stands.
set fills {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    lappend fills [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
remove_fillers
global_route -start_incremental

# NETLIST UPDATE
# The resynthesized netlist, with the layout's scan chains written into it, is taken in by the
# router's own update (tools layer), which keeps every cell that still serves.
source $::env(ECO_NETLIST_HOOK)

# A cell that the update gave another function is replaced by a new one, so that no cell of 1.1
# changes its master in its place or moves to make room.
set replaced {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} continue
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $places_before $name] 2] eq $master} continue
    lappend replaced $inst
}
foreach inst $replaced {
    set name [$inst getName]
    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_eco1"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    odb::dbInst_destroy $inst
    puts "ECO: $name is replaced by ${name}_eco1 ([[$copy getMaster] getName])"
}

# CLOCKS OF THE NEW FLOPS
# The update hangs new flops on leaves of the tree that are full. They get leaf buffers of their
# own, eight flops at most, on the nearest net of the tree's last level above the leaves that has
# room for one more load, so that they sit as deep in the tree as every other register.
set new_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]]} continue
    if {![string match *dfrbp* [[$inst getMaster] getName]]} continue
    lappend new_flops $inst
}
set leaf_master [$db findMaster $tree_leaf_buffer]
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Every new flop of the patch is on the free-running clk, as the update's choice of leaf shows.
foreach inst $new_flops {
    set leaf_net [[[$inst findITerm CLK] getNet] getName]
    if {![string match clknet_leaf_*_clk $leaf_net] || [string match *_reg_clk $leaf_net]} {
        error "ECO: [$inst getName] is clocked by $leaf_net, not by a leaf of clk"
    }
}

# Groups of eight at most, each around the lowest flop left, within the reach of a leaf.
set eco_leaf_reach 150.0        ;# um
set eco_leaf_stub 20.0          ;# um, from the parent's driver to a new leaf buffer
set dbu [[$db getTech] getDbUnitsPerMicron]
set left [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $new_flops]
set chunks {}
while {[llength $left]} {
    set seed [lindex $left 0]
    set near {}
    foreach inst $left {
        set gap [distance $seed $inst]
        if {$gap <= $eco_leaf_reach * $dbu} {
            lappend near [list $gap $inst]
        }
    }
    set chunk {}
    foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$clock_max_fanout - 1}]] {
        lappend chunk [lindex $pair 1]
    }
    lappend chunks $chunk
    set rest {}
    foreach inst $left {
        if {$inst ni $chunk} {
            lappend rest $inst
        }
    }
    set left $rest
}

set arrivals [lsort -real [lmap candidate $candidates {lindex $candidate 3}]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

set leaf_index 0
set taken {}
set clock_log [open $report_dir/eco1_clocks.txt w]
puts $clock_log [format "median leaf arrival at the slow corner %.3f ns over %d nets" $target [llength $candidates]]
foreach chunk $chunks {
    lassign [centre $chunk] x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate net dx dy arrival setup_slack
        if {[llength [net_loads $net]] + 1 > $clock_max_fanout || [dict exists $taken [$net getName]]} continue
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance > 2 * $eco_leaf_reach} continue
        set estimate [expr {$arrival + $sram_wire_delay * $distance}]
        if {abs($estimate - $target) > $eco_leaf_gap} continue
        if {$best eq "" || $setup_slack > [lindex $best 0]} {
            set best [list $setup_slack $net $distance $estimate]
        }
    }
    if {$best eq ""} {
        error "ECO: no clock net with room for a leaf buffer within [expr {2 * $eco_leaf_reach}] um"
    }
    lassign $best setup_slack parent distance estimate
    dict set taken [$parent getName] 1
    set buffer [odb::dbInst_create $block $leaf_master "eco1_clkbuf_leaf_$leaf_index"]
    set leaf_net [odb::dbNet_create $block "eco1_clknet_leaf_$leaf_index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    # The buffer stands near the parent's driver, so that the parent's other leaves see one short
    # load more, and the long wire is its own, to the new flops.
    lassign [[[net_driver $parent] getInst] getLocation] dx dy
    set share [expr {$distance > 0 ? min(1.0, $eco_leaf_stub / $distance) : 0.0}]
    $buffer setLocation [expr {round($dx + $share * ($x - $dx))}] [expr {round($dy + $share * ($y - $dy))}]
    $buffer setPlacementStatus PLACED
    foreach inst $chunk {
        [$inst findITerm CLK] connect $leaf_net
    }
    puts $clock_log [format "%-22s on %-24s %6.1f um from its driver, estimate %.3f ns, launch slack %.3f ns, %d flops, first %s" \
        [$buffer getName] [$parent getName] $distance $estimate $setup_slack [llength $chunk] \
        [string map {\\ {}} [[lindex $chunk 0] getName]]]
    incr leaf_index
}
close $clock_log
global_connect

# PLACEMENT OF THE NEW CELLS
# Every cell of 1.1 is locked, so that only new cells are legalized.
foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed loses its wires; everything else of 1.1 is kept from repair.
proc touched_nets {} {
    global block pins_before
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    return $touched
}

proc unwire {names} {
    global block
    set count 0
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set touched [touched_nets]
puts "ECO: [dict size $touched] nets changed, [unwire [dict keys $touched]] of them lose their wires"
global_route -end_incremental

# REPAIR OF THE NEW LOGIC
# Cells and nets of 1.1 that the change did not touch are held, so that repair buffers and sizes
# only what the patch brought.
foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -global_routing
report_groups $path_groups slow max $report_dir/eco1_groups_unrepaired.txt
report_groups $path_groups fast min $report_dir/eco1_hold_groups_unrepaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco1_electrical_unrepaired.txt

global_route -start_incremental
set_max_transition $data_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_repair_passes
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set touched [touched_nets]
puts "ECO: [dict size $touched] nets changed after repair, [unwire [dict keys $touched]] more lose their wires"
global_route -end_incremental
global_connect
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}

# DETAILED ROUTE AND ANTENNAS
set_thread_count $::env(THREADS)
file delete $report_dir/eco1_drc.rpt
detailed_route -output_drc $report_dir/eco1_drc.rpt -droute_end_iter $droute_end_iter \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $report_dir/eco1_antennas.txt]
puts "ECO: $antennas antenna nets after the route"

# FILL AND SUPPLY CONNECTIONS
# Old fill returns under its own name unless a new cell overlaps it; the gaps left get new fill.
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]]} continue
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set fill_log [open $report_dir/eco1_fill.txt w]
foreach fill $fills {
    lassign $fill name master orient x0 y0 x1 y1
    set covered 0
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            set covered 1
            break
        }
    }
    if {$covered} {
        puts $fill_log "taken $name $master"
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
}
close $fill_log
puts "ECO: $restored of [llength $fills] fill cells restored"
filler_placement -prefix ECO1_FILLER_ $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
set violations none
if {[file exists $report_dir/eco1_drc.rpt]} {
    set violations 0
    set channel [open $report_dir/eco1_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
set added 0
set removed 0
set moved 0
set after [cell_places]
dict for {name place} $after {
    if {![dict exists $places_before $name]} {
        incr added
    } elseif {[lrange [dict get $places_before $name] 0 1] ne [lrange $place 0 1]} {
        incr moved
    }
}
set change_log [open $report_dir/eco1_cells.txt w]
dict for {name place} $places_before {
    if {![dict exists $after $name]} {
        incr removed
        puts $change_log "removed [string map {\\ {}} $name] [lindex $place 2]"
    } elseif {[lrange [dict get $after $name] 0 1] ne [lrange $place 0 1]} {
        puts $change_log "moved [string map {\\ {}} $name] [lindex $place 2]"
    }
}
dict for {name place} $after {
    if {![dict exists $places_before $name]} {
        puts $change_log "added [string map {\\ {}} $name] [lindex $place 2]"
    }
}
close $change_log
set channel [open $report_dir/eco1_summary.txt w]
puts $channel [format "%-28s %10s" "router violations" $violations]
puts $channel [format "%-28s %10d" "antenna nets" $antennas]
puts $channel [format "%-28s %10d" "cells added" $added]
puts $channel [format "%-28s %10d" "cells removed" $removed]
puts $channel [format "%-28s %10d" "cells moved" $moved]
puts $channel [format "%-28s %10d" "nets with new pins" [dict size [touched_nets]]]
puts $channel [format "%-28s %10d" "cells" [llength [$block getInsts]]]
close $channel

# The clock check reads arrivals on placement estimates, as at the tree stage of 1.1.
estimate_parasitics -placement
write_clock_reports $report_dir/clocks

write_db $build_dir/eco1.odb
write_verilog -remove_cells [get_lib_cells $fill_cells] $build_dir/final/ppmrx.v
write_def $build_dir/final/ppmrx.def

# TIMING ON EXTRACTED ROUTES
read_corner_parasitics $build_dir/eco1.spef
report_groups $path_groups slow max $report_dir/eco1_groups.txt
report_groups $path_groups fast min $report_dir/eco1_hold_groups.txt
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/eco1_ends.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -format end > $report_dir/eco1_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco1_electrical.txt
write_clock_reports $report_dir/clocks_extracted
