set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views_corners.tcl
set build_dir $::env(BUILD_DIR)
set layout_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/8_eco2.odb"}]
set view_dir $build_dir/views
set check_dir $view_dir/check
set kind $::env(CHECK_KIND)
if {$kind ni {lef place model flat sdc}} {
    error "CHECK_KIND '$kind' is none of lef, place, model, flat and sdc"
}
set result [open $::env(CHECK_RESULT) w]

proc record {verdict item detail} {
    puts $::result [format "%-4s %-24s %s" $verdict $item $detail]
}

# A shape counts as covered only inside a single rectangle, which holds for obstructions over whole
# layers but would fail a LEF whose obstructions are cut into pieces.
proc inside {box rects} {
    lassign $box x0 y0 x1 y1
    foreach rect $rects {
        lassign $rect a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            return 1
        }
    }
    return 0
}

proc rect_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# LEF AGAINST THE LAYOUT
# The abstract is read beside the final database and held to its die, pins, macros and grid.
if {$kind eq "lef"} {
    read_db $layout_db
    read_lef $::env(CHECK_LEF)
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster ppmrx]
    set die [rect_of [$block getDieArea]]
    lassign $die die_x0 die_y0 die_x1 die_y1
    set size [list [$master getWidth] [$master getHeight]]
    set die_size [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
    record [expr {$size eq $die_size && $die_x0 == 0 && $die_y0 == 0 ? "ok" : "fail"}] size \
        "LEF $size, die $die_size (dbu), die origin $die_x0 $die_y0"

    # pin shapes of the LEF, by pin
    set pin_shapes [dict create]
    set signal_pins 0
    set supply_pins 0
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend pin_shapes [$mterm getName] [list [[$box getTechLayer] getName] {*}[rect_of $box]]
            }
        }
    }
    set found 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            record fail pin "$name is in the layout but not in the LEF"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            record fail pin "$name is [$bterm getIoType] [$bterm getSigType] in the layout, [$mterm getIoType] [$mterm getSigType] in the LEF"
            continue
        }
        set shapes [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
        set matched 1
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set shape [list [[$box getTechLayer] getName] {*}[rect_of $box]]
                if {$shape ni $shapes} {
                    record fail pin "$name shape $shape of the layout is not in the LEF"
                    set matched 0
                }
                if {[$bterm getSigType] eq "SIGNAL"} {
                    lassign [rect_of $box] x0 y0 x1 y1
                    if {$x0 > $die_x0 && $y0 > $die_y0 && $x1 < $die_x1 && $y1 < $die_y1} {
                        record fail pin "$name shape $shape is off the die edge"
                        set matched 0
                    }
                }
            }
        }
        if {!$matched} {
            continue
        }
        incr found
        if {[$bterm getSigType] eq "SIGNAL"} {
            incr signal_pins
        } else {
            incr supply_pins
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            record fail pin "[$mterm getName] is in the LEF but not in the layout"
        }
    }
    set layers {}
    dict for {name shapes} $pin_shapes {
        foreach shape $shapes {
            dict incr layers [lindex $shape 0]
        }
    }
    record [expr {$found == [llength [$block getBTerms]] && $found == [llength [$master getMTerms]] ? "ok" : "fail"}] pins \
        "$found of [llength [$block getBTerms]] layout pins match ($signal_pins signal, $supply_pins supply), pin shapes by layer: $layers"

    # obstructions, by layer
    set obstructions [dict create]
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [rect_of $box]
    }
    record [expr {[dict size $obstructions] ? "ok" : "fail"}] obstruction_layers [dict keys $obstructions]

    # SRAM strips, on every layer that an SRAM has shapes on
    set macros 0
    set covered 0
    foreach inst [$block getInsts] {
        set sram [$inst getMaster]
        if {![$sram isBlock]} {
            continue
        }
        incr macros
        set layers {}
        foreach box [$sram getObstructions] {
            lappend layers [[$box getTechLayer] getName]
        }
        foreach mterm [$sram getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
            }
        }
        set open {}
        foreach layer [lsort -unique $layers] {
            set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
            if {![inside [rect_of [$inst getBBox]] $rects]} {
                lappend open $layer
            }
        }
        if {[llength $open]} {
            record fail obstruction "[$inst getName] is open on $open"
        } else {
            incr covered
        }
    }
    record [expr {$macros > 0 && $covered == $macros ? "ok" : "fail"}] sram_obstruction \
        "$covered of $macros SRAMs under obstructions on all their layers"

    # supply grid, each wire under an obstruction or a pin of its own net
    set wires 0
    set open 0
    set grid_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set own [expr {[dict exists $pin_shapes [$net getName]] ? [dict get $pin_shapes [$net getName]] : {}}]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                incr wires
                set layer [[$wire getTechLayer] getName]
                dict incr grid_layers $layer
                set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
                foreach shape $own {
                    if {[lindex $shape 0] eq $layer} {
                        lappend rects [lrange $shape 1 end]
                    }
                }
                if {![inside [rect_of $wire] $rects]} {
                    incr open
                    if {$open <= 5} {
                        record fail grid_obstruction "[$net getName] wire on $layer at [rect_of $wire] is not covered"
                    }
                }
            }
        }
    }
    record [expr {$wires > 0 && $open == 0 ? "ok" : "fail"}] grid_obstruction \
        "[expr {$wires - $open}] of $wires grid wires covered, wires by layer: $grid_layers"
}

# LEF AND NETLIST IN A TOP
# The one-instance wrapper is placed as an integrator would, the block as a macro in a larger die.
if {$kind eq "place"} {
    set margin 100.0
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_lef $::env(CHECK_LEF)
    read_verilog $::env(CHECK_WRAPPER)
    link_design ppmrx_top
    set block [ord::get_db_block]
    set inst [$block findInst u_ppmrx]
    set master [$inst getMaster]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
    set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
    initialize_floorplan -site $site -die_area "0 0 $width $height" \
        -core_area "$core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]"
    place_macro -macro_name u_ppmrx -location "$margin $margin" -orientation R0 -exact
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect

    set placed [catch {check_placement -verbose} message]
    record [expr {$placed == 0 ? "ok" : "fail"}] placement \
        "u_ppmrx at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus], die $width x $height um: [string trim $message]"
    set die [rect_of [$block getDieArea]]
    record [expr {[inside [rect_of [$inst getBBox]] [list $die]] ? "ok" : "fail"}] inside_die \
        "block [rect_of [$inst getBBox]] in die $die"

    set lef_pins [llength [$master getMTerms]]
    set connected 0
    foreach mterm [$master getMTerms] {
        set iterm [$inst findITerm [$mterm getName]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            record fail connection "[$mterm getName] of the LEF is not connected in the top"
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getSigType] eq "SIGNAL" && [llength [$net getBTerms]] != 1} {
            record fail connection "[$mterm getName] reaches no port of the top"
            continue
        }
        incr connected
    }
    record [expr {$lef_pins > 0 && $connected == $lef_pins ? "ok" : "fail"}] connections \
        "$connected of $lef_pins LEF pins connected"

    # every port of the netlist, through the wrapper, on a pin of the block
    set ports 0
    set reached 0
    foreach bterm [$block getBTerms] {
        incr ports
        set net [$bterm getNet]
        set iterm [$inst findITerm [$bterm getName]]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
            record fail netlist_port "[$bterm getName] of the netlist reaches no pin of the LEF"
            continue
        }
        incr reached
    }
    record [expr {$ports > 0 && $reached == $ports ? "ok" : "fail"}] netlist_ports \
        "$reached of $ports netlist ports on a LEF pin of the same name"
}

# PORT TIMING
# Both sessions read the same SDC, without set_driving_cell, and before any tree is known, so that
# the port budgets count from the clock ports in the model and in the flat netlist alike. Input
# setup and hold are the windows around the clock edge at the clock port, outputs give their
# arrival after it. Setup takes the capture edge one period after launch, so only ports with
# single-cycle paths on their own clock are compared, and the reset ports, which are bounded by
# set_max_delay, are left out.
proc port_timing {inputs outputs} {
    foreach port $inputs {
        foreach {arc delay} {setup max hold min} {
            if {![llength [get_ports -quiet $port]]} {
                puts $::result [join [list $port $arc - missing] \t]
                continue
            }
            set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $::result [join [list $port $arc - unconstrained] \t]
                continue
            }
            set path [lindex $paths 0]
            set clock [get_property $path endpoint_clock]
            set external [get_property [lindex [get_property $path points] 0] arrival]
            set slack [get_property $path slack]
            if {$arc eq "setup"} {
                set value [expr {[get_property $clock period] - $external - $slack}]
            } else {
                set value [expr {$external - $slack}]
            }
            puts $::result [join [list $port $arc [get_name $clock] [format %.4f $value]] \t]
        }
    }
    foreach port $outputs {
        foreach {arc delay} {clock_to_out_max max clock_to_out_min min} {
            if {![llength [get_ports -quiet $port]]} {
                puts $::result [join [list $port $arc - missing] \t]
                continue
            }
            set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $::result [join [list $port $arc - unconstrained] \t]
                continue
            }
            set path [lindex $paths 0]
            set clock [get_property $path startpoint_clock]
            puts $::result [join [list $port $arc [get_name $clock] [format %.4f [get_property $path arrival]]] \t]
        }
    }
}

# The compared ports, on both clocks and every edge of the die
set check_ports [dict create \
    func {inputs {fe_bins[0] fb_in_data[0] dec_ready reg_wdata[0]} outputs {dec_valid dec_data[0] fb_out_data[0] reg_ack}} \
    shift {inputs {scan_in[0] scan_in[15]} outputs {scan_out[0] scan_out[15]}}]

if {$kind in {model flat}} {
    set corner [view_corner]
    set ports [dict get $check_ports $::env(CHECK_MODE)]
    if {$kind eq "model"} {
        read_liberty $::env(CHECK_LIBERTY)
        read_verilog $::env(CHECK_WRAPPER)
        link_design ppmrx_top
    } else {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty $lib
        }
        read_verilog $view_dir/ppmrx.v
        link_design ppmrx
        read_spef $::env(CHECK_SPEF)

        # Every driver with a load must be annotated; unconnected SRAM outputs have no wire.
        report_parasitic_annotation -report_unannotated > $check_dir/annotation_$corner.txt
        set channel [open $check_dir/annotation_$corner.txt]
        set loaded 0
        foreach line [split [read $channel] \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                incr loaded
                puts $::result "# unannotated driver not found in the netlist: $name"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    || [llength [get_ports -quiet -of_objects $net]])} {
                incr loaded
                puts $::result "# unannotated driver with loads: $name"
            }
        }
        close $channel
        puts $::result "# unannotated drivers with loads: $loaded"
    }
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    port_timing [dict get $ports inputs] [dict get $ports outputs]
}

# CONSTRAINTS READ BACK
# The written SDC must time the flat netlist as the committed one does, at every corner, and every
# object query in it must find something.
if {$kind eq "sdc"} {
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_verilog $view_dir/ppmrx.v
    link_design ppmrx
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $view_dir/ppmrx_$corner.spef
    }
    set empty_queries 0
    foreach command {get_ports get_pins get_cells get_clocks get_nets} {
        rename $command ${command}_unchecked
        proc $command {args} [format {
            set found [%1$s_unchecked {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                incr ::empty_queries
                puts $::result "# matches nothing: %1$s $args"
            }
            return $found
        } $command]
    }
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    foreach command {get_ports get_pins get_cells get_clocks get_nets} {
        rename $command {}
        rename ${command}_unchecked $command
    }
    puts $result "# empty queries: $empty_queries"
    set_propagated_clock [all_clocks]
    foreach corner [dict keys $corner_libs] {
        foreach delay {max min} {
            set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
            set failing [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            set slack [expr {[llength $worst] ? [format %.4f [get_property [lindex $worst 0] slack]] : "none"}]
            puts $result [join [list $corner $delay $slack [format %.4f $total] [llength $failing]] \t]
        }
    }
}
close $result
