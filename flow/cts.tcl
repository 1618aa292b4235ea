set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
read_db $build_dir/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
scale_corner_estimates $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set cell_counts [list placed [llength [$block getInsts]]]

# SRAM CLOCK PINS
# The SRAMs are clocked ahead of the lane registers, and the tree builder ignores a latency set on
# a pin. Their clock pins are therefore taken off before the tree is built, and get buffers from a
# higher level of it afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set source ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$source ne "" && $source ne [$net getName]} {
            error "SRAM clocks: [$inst getName] has its clock pins on $source and [$net getName]"
        }
        set source [$net getName]
        lappend pins $iterm
        $iterm disconnect
    }
    if {[llength $pins]} {
        lappend sram_clocks [list $inst $source $pins]
    }
}
puts "SRAM clocks: [llength $sram_clocks] SRAMs taken off their clock nets"

# CLOCK TREES
# Options of the tree builder that only one tool has come from the tool layer (CTS_OPTIONS).
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$tree_options
report_cts -out_file $report_dir/cts_tree.txt
lappend cell_counts tree [llength [$block getInsts]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ARRIVALS
proc sta_pin {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        error "No single pin is named $name"
    }
    return $pins
}

# Rising-edge arrival at a pin, midway between early and late; empty if no clock reaches it.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Arrivals at the clock pins of a clock's edge-triggered registers whose names match the pattern.
proc register_arrivals {clock scene {pattern *}} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
        if {![string match $pattern [get_full_name $pin]]} continue
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return $times
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

set scenes {slow fast}
foreach scene $scenes {
    set lane_mean($scene) [mean [register_arrivals clk $scene {u_lane\[*}]]
}
set sram_target [expr {$lane_mean(slow) - $sram_clock_lead}]

# SRAM CLOCK TAPS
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

proc net_arrival {net scene} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [clock_arrival [sta_pin $driver] $scene]
    }
    foreach bterm [$net getBTerms] {
        return [clock_arrival [get_ports [$bterm getName]] $scene]
    }
    return ""
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of a tree below a net, through buffers and inverters, with their drivers' places; only
# those of the clock's own polarity are returned.
proc tree_nets {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set driver [net_driver $net]
        if {!$inverted && $driver ne "NULL"} {
            lappend found [list $net {*}[box_centre [[$driver getInst] getBBox]]]
        }
        foreach load [net_loads $net] {
            if {![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName] -> kind]} continue
            foreach iterm [[$load getInst] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet] [expr {$inverted ^ ($kind eq "inv")}]
                }
            }
        }
    }
    return $found
}

# A tap whose way to the SRAM would cross another macro is not taken while another is in reach,
# since the route around it is far longer than the estimate.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes $inst [$inst getBBox]
    }
}

proc crosses_macro {inst x0 y0 x1 y1} {
    foreach {other box} $::macro_boxes {
        if {$other eq $inst} continue
        if {[$box xMin] < max($x0, $x1) && [$box xMax] > min($x0, $x1)
                && [$box yMin] < max($y0, $y1) && [$box yMax] > min($y0, $y1)} {
            return 1
        }
    }
    return 0
}

# Each SRAM gets a buffer of its own, placed beside the driver of a net in its old tree,
# which drives the wire to the SRAM's clock pins, with repeaters on a long way to keep the clock
# edge sharp. The tree's nets then carry one more short load and keep their arrival. The net is
# the one whose arrival at the slow corner, plus buffers and wire, is nearest the target, among
# those within reach. The SRAM never moves above its old net, so a gated SRAM stays behind its
# clock gate.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tap_log [open $report_dir/cts_sram_clock_paths.txt w]
puts $tap_log [format "target arrival at the slow corner %.3f ns" $sram_target]
set index 0
foreach sram $sram_clocks {
    lassign $sram inst source pins
    lassign [box_centre [[lindex $pins 0] getBBox]] x y
    set candidates [tree_nets [$block findNet $source]]
    set best {}
    foreach bounded {1 0} {
        foreach candidate $candidates {
            lassign $candidate net net_x net_y
            if {![regexp {^sg13g2_(buf|inv)_} [[[[net_driver $net] getInst] getMaster] getName]]} continue
            if {[llength [net_loads $net]] + 1 > $clock_max_fanout} continue
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$bounded && ($distance > $sram_tap_reach || [crosses_macro $inst $net_x $net_y $x $y])} continue
            set time [net_arrival $net slow]
            if {$time eq ""} continue
            set stages [expr {max(1, int(ceil($distance / $sram_tap_span)))}]
            set estimate [expr {$time + $stages * $sram_buffer_delay + $sram_wire_delay * $distance}]
            set gap [expr {abs($estimate - $sram_target)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net $net_x $net_y $distance $estimate $stages]
            }
        }
        if {$best ne ""} break
        puts "SRAM clocks: no tap within reach for [$inst getName], so the reach is lifted"
    }
    if {$best eq ""} {
        error "SRAM clocks: no tap found for [$inst getName] below $source"
    }
    lassign $best gap net net_x net_y distance estimate stages
    puts $tap_log [format "%-28s from %-20s tap %-32s %6.0f um away, estimate %.3f ns" \
        [string map {\\ {}} [$inst getName]] [string map {\\ {}} $source] [string map {\\ {}} [$net getName]] \
        $distance $estimate]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_${index}_$stage"]
        set branch [odb::dbNet_create $block "sram_clock_${index}_${stage}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set share [expr {($stage - 1.0) / $stages}]
        $buffer setLocation [expr {round($net_x + $share * ($x - $net_x))}] [expr {round($net_y + $share * ($y - $net_y))}]
        $buffer setPlacementStatus PLACED
        set net $branch
    }
    foreach iterm $pins {
        $iterm connect $branch
    }
    dict set sram_taps [$inst getName] [list $source [$branch getName] $pins]
    incr index
}
close $tap_log
puts "SRAM clocks: $index SRAMs joined to new taps"
lappend cell_counts sram_taps [llength [$block getInsts]]
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK REPORT
proc report_sram_clocks {file} {
    global sram_taps scenes
    set channel [open $file w]
    foreach scene $scenes {
        set lane_mean [mean [register_arrivals clk $scene {u_lane\[*}]]
        puts $channel [format "%s corner: lane registers' mean clock arrival %.3f ns" $scene $lane_mean]
        puts $channel [format "%-28s %-6s %-24s %10s %10s %8s" sram pin tap_net arrival_ns offset_ns slew_ns]
        set offsets {}
        dict for {name tap} $sram_taps {
            lassign $tap source net pins
            foreach iterm $pins {
                set time [clock_arrival [sta_pin $iterm] $scene]
                set offset [expr {$time - $lane_mean}]
                lappend offsets $offset
                puts $channel [format "%-28s %-6s %-24s %10.3f %10.3f %8.3f" [string map {\\ {}} $name] \
                    [[$iterm getMTerm] getName] [string map {\\ {}} [[$iterm getNet] getName]] $time $offset \
                    [get_property [sta_pin $iterm] slew_max_rise]]
            }
        }
        puts $channel [format "%s corner: SRAM offset from %.3f to %.3f ns, mean %.3f ns\n" $scene \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
    }
    close $channel
}
report_sram_clocks $report_dir/cts_sram_clock_taps.txt

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean arrival, which needs the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
group_path -name sram_read -from [get_cells *u_macro]
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
estimate_parasitics -placement

source $flow_dir/reports.tcl

set path_groups {clk reg_clk sram_read inputs outputs asynchronous}
report_groups $path_groups slow max $report_dir/cts_groups_unrepaired.txt
report_groups $path_groups fast min $report_dir/cts_hold_groups_unrepaired.txt

# TIMING REPAIR
# Setup is repaired first, where the slow corner binds, then hold, where the fast corner binds.
repair_timing -setup -max_passes $setup_repair_passes
lappend cell_counts setup_repair [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
lappend cell_counts hold_repair [llength [$block getInsts]]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect

# REPORTS
estimate_parasitics -placement
report_groups $path_groups slow max $report_dir/cts_groups.txt
report_groups $path_groups fast min $report_dir/cts_hold_groups.txt
report_sram_clocks $report_dir/cts_sram_clock.txt
report_checks -path_delay max -scenes slow -path_group sram_read -group_path_count 3 > $report_dir/cts_sram_read.txt
report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end > $report_dir/cts_ends.txt
report_checks -path_delay min -scenes fast -group_path_count $report_paths -format end > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

# Insertion delay is the registers' arrival; their spread is the skew. The timer's own skew report
# follows, which also counts the clock gates' pins and derates.
set channel [open $report_dir/cts_clocks.txt w]
puts $channel [format "%-8s %-6s %8s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns spread_ns]
foreach clock {clk reg_clk} {
    foreach scene $scenes {
        set times [register_arrivals $clock $scene]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $channel [format "%-8s %-6s %8d %10.3f %10.3f %10.3f %10.3f" $clock $scene [llength $times] \
            $low [mean $times] $high [expr {$high - $low}]]
    }
}
close $channel
foreach scene $scenes {
    report_clock_skew -scenes $scene -digits 3 >> $report_dir/cts_clocks.txt
    report_clock_latency -scenes $scene -digits 3 >> $report_dir/cts_clocks.txt
}

set channel [open $report_dir/cts_cells.txt w]
puts $channel [format "%-14s %8s %8s" step cells added]
set last ""
foreach {step count} $cell_counts {
    puts $channel [format "%-14s %8d %8s" $step $count [expr {$last eq "" ? "-" : $count - $last}]]
    set last $count
}
close $channel

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
