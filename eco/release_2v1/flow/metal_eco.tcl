set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/work

source $flow_dir/libraries.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# The scratch session starts from release 2.0's final DEF, the layout after the final stage's second
# south VDD strap, since a session from the database crashes the router once nets are made special.
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin"
    }
    return $iterm
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: net [$net getName] has no driver"
}

# NETS THAT THE CHANGE JOINS
# Named in 2.0's final netlist with the function that the plan gives each (Sticky lock-lost bit); the
# driver's cell is checked, so that a netlist of another build stops the ECO here.
proc expect_cell {net master what} {
    set found [[[driver_iterm $net] getInst] getMaster]
    if {[$found getName] ne $master} {
        error "ECO: $what ([$net getName]) is driven by [$found getName], not $master"
    }
}

proc named_net {name master what} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name for $what"
    }
    expect_cell $net $master $what
    return $net
}

set upper_zero_net [named_net net21826 sg13g2_and2_1 "access_addr\[11:4\] = 0"]
set low_eight_net [named_net net21010 sg13g2_buf_1 "access_addr\[3:0\] = 8"]
set clear_select_net [named_net net15556 sg13g2_inv_4 "write to STATUS_CLR"]
set valid_net [named_net _6002_ sg13g2_inv_2 "access valid"]
set clear_data_net [named_net _6023_ sg13g2_inv_1 "write data bit 14"]
set lock_lost_net [[find_iterm {u_corr.lock_lost$_DFF_PN0_} Q] getNet]
set losses_net [[find_iterm {u_regs.read_losses_q[14]$_DFFE_PN0P_} Q] getNet]
set answer_pin ""
foreach iterm [$losses_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_or4_1" && [string match u_regport.u_core.* [plain [[$iterm getInst] getName]]]} {
        set answer_pin $iterm
    }
}
if {$answer_pin eq ""} {
    error "ECO: read_losses_q\[14\] reaches no four-input OR of the register port"
}
set answer_gate [$answer_pin getInst]

# SPARE CELLS
# Each new function takes a free cell of the register file's island, the one nearest the cells that
# it joins, in the order below, so that a later cell is drawn towards the earlier ones; of two at the
# same distance the lower name wins. A gate is free while every input is on its own tie cell, a flop
# while its D is, since its clock, reset and scan pins are connected from the start.
set island u_spare_regs
proc is_free {inst} {
    set name [plain [$inst getName]]
    set tie [string map {.u_cell .u_tie} $name]
    set flop [string match *dfrbpq* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($flop && [[$iterm getMTerm] getName] ne "D")} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [plain [[[driver_iterm $net] getInst] getName]] ne $tie} {
            return 0
        }
    }
    return 1
}

proc choose_spare {group anchors} {
    global block island taken
    set best ""
    set best_cost 0
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![string match "$island.$group\\\[*\\\].u_cell" $name] || [dict exists $taken $name] || ![is_free $inst]} {
            continue
        }
        lassign [centre $inst] x y
        set cost 0
        foreach anchor $anchors {
            lassign [centre $anchor] ax ay
            set cost [expr {$cost + abs($x - $ax) + abs($y - $ay)}]
        }
        if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $name < [plain [$best getName]])} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "ECO: no free $group in $island"
    }
    dict set taken [plain [$best getName]] $group
    return $best
}

proc driver_inst {net} {
    return [[driver_iterm $net] getInst]
}

set taken {}
set answer_or [choose_spare g_or [list $answer_gate [driver_inst $losses_net]]]
set read_flop [choose_spare g_flop [list $answer_or]]
set read_mux [choose_spare g_mux [list $read_flop [driver_inst $valid_net]]]
set sticky_flop [choose_spare g_flop [list $read_mux [driver_inst $lock_lost_net]]]
set status_gate [choose_spare g_and [list $read_mux $sticky_flop]]
set decode_gate [choose_spare g_and [list $status_gate [driver_inst $upper_zero_net] [driver_inst $low_eight_net]]]
set set_gate [choose_spare g_or [list $sticky_flop [driver_inst $lock_lost_net]]]
set hold_gate [choose_spare g_and [list $sticky_flop $set_gate]]
set clear_gate [choose_spare g_nand [list $hold_gate [driver_inst $clear_select_net] [driver_inst $clear_data_net]]]

# The RTL patch builds the bit on the flops named here, and the plan lists every cell, so a query that
# picks another cell stops the ECO.
set planned {
    "answer OR" g_or[14] "read flop" g_flop[35] "read hold mux" g_mux[18] "sticky flop" g_flop[0]
    "status AND" g_and[28] "decode AND" g_and[27] "set OR" g_or[17] "hold AND" g_and[31] "clear NAND" g_nand[48]
}
set report [open $report_dir/metal_eco_spares.txt w]
foreach {role inst} [list "answer OR" $answer_or "read flop" $read_flop "read hold mux" $read_mux \
        "sticky flop" $sticky_flop "status AND" $status_gate "decode AND" $decode_gate "set OR" $set_gate "hold AND" $hold_gate \
        "clear NAND" $clear_gate] {
    lassign [centre $inst] x y
    puts $report [format "%-14s %-34s %-16s %9.3f %9.3f" $role [plain [$inst getName]] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
puts [exec cat $report_dir/metal_eco_spares.txt]
foreach {role inst} [list "answer OR" $answer_or "read flop" $read_flop "read hold mux" $read_mux \
        "sticky flop" $sticky_flop "status AND" $status_gate "decode AND" $decode_gate "set OR" $set_gate \
        "hold AND" $hold_gate "clear NAND" $clear_gate] {
    set expected "$island.[dict get $planned $role].u_cell"
    if {[plain [$inst getName]] ne $expected} {
        error "ECO: the query took [plain [$inst getName]] for the $role, the plan and the RTL patch have $expected"
    }
}

# CONNECTIONS
# Every pin that moves is listed with its old and new net, and the changed nets are those on either
# side. A spare input leaves its tie net, a spare output joins a new or an existing net, and the answer
# gate's one input moves from the count's read net to the new OR.
set changed {}
set moves [open $report_dir/metal_eco_moves.txt w]
proc move_pin {inst pin net} {
    global changed moves block
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed $old_name 1
    }
    $iterm connect $net
    dict set changed [plain [$net getName]] 1
    puts $moves [format "%-40s %-6s %-34s %s" [plain [$inst getName]] $pin $old_name [plain [$net getName]]]
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "ECO: net $name exists"
    }
    return [odb::dbNet_create $block $name]
}

proc output_net {inst name} {
    set iterm [$inst findITerm [expr {[string match *dfrbpq* [[$inst getMaster] getName]] ? "Q" : ([string match *_inv_* [[$inst getMaster] getName]] || [string match *nand* [[$inst getMaster] getName]] ? "Y" : "X")}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        move_pin $inst [[$iterm getMTerm] getName] $net
    }
    return $net
}

# Sticky bit: D = lock_lost | (Q & !(write to STATUS_CLR & wdata[14]))
set sticky_net [output_net $sticky_flop eco_lost_sticky_q]
set clear_n_net [output_net $clear_gate eco_lost_clear_n]
set hold_net [output_net $hold_gate eco_lost_hold]
set sticky_d_net [output_net $set_gate eco_lost_sticky_d]
move_pin $clear_gate A $clear_select_net
move_pin $clear_gate B $clear_data_net
move_pin $hold_gate A $sticky_net
move_pin $hold_gate B $clear_n_net
move_pin $set_gate A $hold_net
move_pin $set_gate B $lock_lost_net
move_pin $sticky_flop D $sticky_d_net

# Fifth read part: R = valid ? (STATUS address & sticky) : R, ORed into bit 14 of the answer.
# The STATUS address is decoded beside the island from two partial decodes that end there, so that
# no wire of the register part's critical decode is loaded (Sticky lock-lost bit).
set read_q_net [output_net $read_flop eco_read_status_q]
set decode_net [output_net $decode_gate eco_status_address]
set status_net [output_net $status_gate eco_read_status]
set read_d_net [output_net $read_mux eco_read_status_d]
set answer_net [output_net $answer_or eco_read_answer_14]
move_pin $decode_gate A $upper_zero_net
move_pin $decode_gate B $low_eight_net
move_pin $status_gate A $decode_net
move_pin $status_gate B $sticky_net
move_pin $read_mux S $valid_net
move_pin $read_mux A0 $read_q_net
move_pin $read_mux A1 $status_net
move_pin $read_flop D $read_d_net
move_pin $answer_or A $losses_net
move_pin $answer_or B $read_q_net
move_pin $answer_gate [[$answer_pin getMTerm] getName] $answer_net

# Metal revision 1: bit 0's net moves from the tie-low to the tie-high cell beside it, and the tie-low
# output takes the tie-high's own net of one pin, so that both cells keep a connection.
set revision_low [find_iterm {u_metal_revision[0].u_bit.u_low} L_LO]
set revision_high [find_iterm {u_metal_revision[0].u_bit.u_high} L_HI]
set revision_net [$revision_low getNet]
set high_net [$revision_high getNet]
if {$high_net eq "NULL" || [llength [$high_net getITerms]] != 1} {
    error "ECO: the tie-high output of revision bit 0 is not alone on a net of its own"
}
$revision_high disconnect
$revision_low disconnect
$revision_high connect $revision_net
$revision_low connect $high_net
dict set changed [plain [$high_net getName]] 1
dict set changed [plain [$revision_net getName]] 1
puts $moves [format "%-40s %-6s %-34s %s" u_metal_revision\[0\].u_bit.u_high L_HI [plain [$high_net getName]] [plain [$revision_net getName]]]
puts $moves [format "%-40s %-6s %-34s %s" u_metal_revision\[0\].u_bit.u_low L_LO [plain [$revision_net getName]] [plain [$high_net getName]]]
close $moves
puts [exec cat $report_dir/metal_eco_moves.txt]
puts "ECO: [dict size $changed] nets change"
write_def $build_dir/work/connected.def

# Pin shapes of every pin on a changed net, placed, for the trim of the old routes.
set channel [open $report_dir/metal_eco_pins.txt w]
dict for {name -} $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                puts $channel [format "%s %s %s %d %d %d %d" [plain [$inst getName]] [[$iterm getMTerm] getName] \
                    [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}
close $channel

