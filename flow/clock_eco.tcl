set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/libraries.tcl
set eco_from [expr {[info exists ::env(CLOCK_ECO_FROM)] ? $::env(CLOCK_ECO_FROM) : "7_route"}]
set eco_to [expr {[info exists ::env(CLOCK_ECO_TO)] ? $::env(CLOCK_ECO_TO) : "7_clock"}]
read_db $build_dir/$eco_from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $flow_dir/parasitics.tcl
scale_corner_estimates $platform_dir/setRC.tcl
set_via_resistance
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# EXTRACTION
# The tree stage balances on estimated wires, and the routed tree differs from them branch by branch:
# on 3.0's layout C3 the western trunks came out up to 0.17 ns early and the gated trees of the RES
# entries 0.17 ns late. The routed tree is therefore balanced again here, on its own extraction.
read_corner_parasitics $build_dir/${eco_to}_routed.spef

# CLOCK ARRIVALS
proc sta_name {iterm} {
    string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "clock ECO: no rising clock arrival at [get_full_name $pin]"
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# TREE
# Each register's clock pin is followed up to the port. A driver knows its parent and every register
# below it; a buffer or inverter of the tree can be sized, a clock gate cannot.
proc input_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sta_cell {name} {
    set cells [get_cells -quiet [string map {\\ {}} $name]]
    if {[llength $cells] != 1} {
        error "clock ECO: no single cell is named $name"
    }
    return $cells
}

set sinks {}
array set pin_of {}
array set below {}
array set parent {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    set name [get_full_name $pin]
    lappend sinks $name
    set pin_of($name) $pin
    set inst [$block findInst [string map {\\ {}} [get_full_name [$pin instance]]]]
    set iterm [input_term $inst]
    set child ""
    while {$iterm ne "NULL"} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL"} break
        set owner [[$driver getInst] getName]
        lappend below($owner) $name
        if {$child ne ""} {
            set parent($child) $owner
        }
        if {[info exists parent($owner)]} {
            # the rest of the way up is known; only the register lists need the walk
            set up $parent($owner)
            while {1} {
                lappend below($up) $name
                if {![info exists parent($up)]} break
                set up $parent($up)
            }
            break
        }
        set child $owner
        set iterm [input_term [$driver getInst]]
    }
}
puts "clock ECO: [llength $sinks] registers on clk, [array size below] drivers above them"

# The lane SRAMs' clock pins must stay ahead of the lane registers by the plan's lead, and no SRAM
# may fall behind them.
set sram_pins {}
set lane_sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [sta_name $iterm]]
            lappend sram_pins $pin
            if {[string match {u_lane\[*} [string map {\\ {}} [$inst getName]]]} {
                lappend lane_sram_pins $pin
            }
        }
    }
}
set lane_sinks [lsearch -all -inline -glob $sinks {u_lane\[*}]

array set arrival {}
proc refresh {names} {
    foreach name $names {
        set ::arrival($name) [clock_arrival $::pin_of($name) slow]
    }
}
proc extremes {} {
    set low 1e9
    set high -1e9
    foreach name $::sinks {
        set time $::arrival($name)
        if {$time < $low} { set low $time }
        if {$time > $high} { set high $time }
    }
    list $low $high
}
proc sram_leads {} {
    set total 0.0
    foreach name $::lane_sinks {
        set total [expr {$total + $::arrival($name)}]
    }
    set mean [expr {$total / [llength $::lane_sinks]}]
    set leads {}
    foreach pin $::lane_sram_pins {
        lappend leads [expr {$mean - [clock_arrival $pin slow]}]
    }
    set least 1e9
    foreach pin $::sram_pins {
        set least [expr {min($least, $mean - [clock_arrival $pin slow])}]
    }
    list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $least
}
proc range_of {names} {
    set low 1e9
    set high -1e9
    foreach name $names {
        set time $::arrival($name)
        if {$time < $low} { set low $time }
        if {$time > $high} { set high $time }
    }
    list $low $high
}

refresh $sinks
lassign [extremes] low high
lassign [sram_leads] lead_low lead_high lead_least
set start [list $low $high $lead_low $lead_high]
set lead_floor [expr {min($lead_low, $clock_eco_lead_low)}]
set lead_ceiling [expr {max($lead_high, $clock_eco_lead_high)}]
set lead_least_floor [expr {min($lead_least, $clock_eco_sram_lead)}]
puts [format "clock ECO: routed spread %.3f ns (%.3f to %.3f), lane SRAM lead %.3f to %.3f ns" \
    [expr {$high - $low}] $low $high $lead_low $lead_high]

# SIZING
# A driver whose registers are all later than the earliest by the margin is made stronger, and one
# whose registers are all earlier than the latest by the margin is made weaker, one size at a time.
# A change stands when the spread shrinks, or stays while the driver's own end moves, when every load
# of the driver keeps its slew under the limit, or no worse than before, and when the SRAMs keep
# their lead. Only the registers
# below the driver's grandparent are timed again after a change, and all of them every tenth one.
set sizes(sg13g2_buf) {1 2 4 8 16}
set sizes(sg13g2_inv) {1 2 4 8 16}
proc next_master {master step} {
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
        return ""
    }
    set at [lsearch -exact $::sizes($family) $size]
    set to [expr {$at + $step}]
    if {$to < 0 || $to >= [llength $::sizes($family)]} {
        return ""
    }
    return ${family}_[lindex $::sizes($family) $to]
}

proc load_slew {owner} {
    set slew 0.0
    set inst [$::block findInst $owner]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set pin [get_pins [sta_name $load]]
            foreach property {slew_max_rise slew_max_fall} {
                set value [get_property $pin $property]
                if {$value > $slew} { set slew $value }
            }
        }
    }
    return $slew
}

proc scope_of {owner} {
    set top $owner
    foreach step {1 2} {
        if {[info exists ::parent($top)]} {
            set top $::parent($top)
        }
    }
    return $::below($top)
}

set changes {}
set tried {}
for {set move 0} {$move < $clock_eco_moves} {incr move} {
    lassign [extremes] low high
    if {$high - $low <= $clock_eco_target} break
    set candidates {}
    foreach owner [array names below] {
        if {$owner in $tried} continue
        set master [[[$block findInst $owner] getMaster] getName]
        lassign [range_of $below($owner)] first last
        if {$last > $high - $clock_eco_window && $first > $low + $clock_eco_margin} {
            set to [next_master $master 1]
            set ends [expr {$high - $last}]
        } elseif {$first < $low + $clock_eco_window && $last < $high - $clock_eco_margin} {
            set to [next_master $master -1]
            set ends [expr {$first - $low}]
        } else {
            continue
        }
        if {$to eq ""} continue
        lappend candidates [list $ends [llength $below($owner)] $owner $master $to]
    }
    if {![llength $candidates]} break

    # the drivers nearest the extreme registers first, the smaller trees among them first
    set accepted 0
    foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
        lassign $candidate ends count owner master to
        set scope [scope_of $owner]
        set saved {}
        foreach name $scope {
            lappend saved $name $arrival($name)
        }
        lassign [range_of $below($owner)] first last
        set slew_before [load_slew $owner]
        replace_cell [sta_cell $owner] $to
        refresh $scope
        lassign [extremes] new_low new_high
        lassign [sram_leads] lead_low lead_high lead_least
        set slew [load_slew $owner]
        lassign [range_of $below($owner)] new_first new_last
        set spread [expr {$high - $low}]
        set new_spread [expr {$new_high - $new_low}]
        # Where two trees share an end, the first one moved leaves the spread as it was.
        set gain [expr {$to eq [next_master $master 1] ? $last - $new_last : $new_first - $first}]
        if {($new_spread < $spread - 0.001 || ($new_spread <= $spread + 0.0005 && $gain >= 0.003))
                && $slew <= max($clock_eco_max_slew, $slew_before)
                && $lead_low >= $lead_floor && $lead_high <= $lead_ceiling
                && $lead_least >= $lead_least_floor} {
            lappend changes [list $owner $master $to [expr {$new_high - $new_low}]]
            puts [format "clock ECO: %s %s -> %s, spread %.3f ns" $owner $master $to [expr {$new_high - $new_low}]]
            set accepted 1
            set tried {}
            break
        }
        replace_cell [sta_cell $owner] $master
        array set arrival $saved
        lappend tried $owner
    }
    if {!$accepted} break
    if {[llength $changes] % 10 == 0} {
        refresh $sinks
    }
}
refresh $sinks
lassign [extremes] low high
lassign [sram_leads] lead_low lead_high
set sized [list $low $high $lead_low $lead_high]

# ROUTES
# Sizing changes footprints, so the cells are legalized, and every net of a changed or moved cell,
# clock nets included, loses its wires and is routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [sta_name $iterm]
    }
    return [lsort $pins]
}
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# The incremental router follows only changes made after it starts, so the sizes are taken back and
# made again once it has.
foreach change [lreverse $changes] {
    lassign $change owner master to
    replace_cell [sta_cell $owner] $master
}
remove_fillers
set places_before [cell_places]
global_route -start_incremental
foreach change $changes {
    lassign $change owner master to
    replace_cell [sta_cell $owner] $to
}
detailed_placement
check_placement -verbose

set touched {}
dict for {name place} [cell_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "clock ECO: [llength $changes] cells sized, [dict size $touched] nets changed, $rerouted of them lose their wires"

# Rerouted trunks keep the bounds of the routing stage, so that they are taken first again.
source $flow_dir/route_bounds.tcl
set clock_nets {}
foreach name [dict keys $touched] {
    lappend clock_nets [$block findNet $name]
}
set route_length_limits [route_length_bounds $clock_nets]
puts "clock ECO: [dict size $route_length_limits] rerouted clock nets get a bound on their length"
source $::env(CLOCK_ROUTE_HOOK)
global_route -end_incremental
global_connect

set_thread_count $::env(THREADS)
file delete $report_dir/${eco_to}_drc.rpt
detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter $droute_end_iter \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/$eco_to.odb
write_def $build_dir/$eco_to.def

# REPORT
# The databases are written first, since extraction drops the router's patches.
read_corner_parasitics $build_dir/$eco_to.spef
refresh $sinks
lassign [extremes] low high
lassign [sram_leads] lead_low lead_high
set routed [list $low $high $lead_low $lead_high]

set channel [open $report_dir/${eco_to}.txt w]
puts $channel [format "%-34s %8s %8s %8s %10s %10s" layout min_ns max_ns spread_ns lead_min_ns lead_max_ns]
foreach {label figures} [list "routed tree" $start "sized, before rerouting" $sized "sized and rerouted" $routed] {
    lassign $figures first last lead_first lead_last
    puts $channel [format "%-34s %8.3f %8.3f %8.3f %10.3f %10.3f" $label $first $last \
        [expr {$last - $first}] $lead_first $lead_last]
}
puts $channel ""
puts $channel [format "%-48s %-14s %-14s %9s" driver from to spread_ns]
foreach change $changes {
    lassign $change owner master to spread
    puts $channel [format "%-48s %-14s %-14s %9.3f" $owner $master $to $spread]
}
puts $channel ""
puts $channel [format "%-28s %10d" "cells sized" [llength $changes]]
puts $channel [format "%-28s %10d" "nets rerouted" $rerouted]
close $channel
