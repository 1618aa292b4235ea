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
read_def $build_dir/work/connected.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc find_via {name} {
    global block tech
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        set via [$block findVia $name]
    }
    if {$via eq "NULL"} {
        error "ECO: no via $name"
    }
    return $via
}

proc segment_box {layer_name x1 y1 x2 y2} {
    global tech
    set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
    return [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
}

# CHANGED NETS
# The moves report names every net that the change touches; the trim plan says which of them keep
# part of their old route.
set changed {}
set channel [open $report_dir/metal_eco_moves.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} {
        foreach name [lrange $line 2 3] {
            if {$name ne "-"} {
                dict set changed $name 1
            }
        }
    }
}
close $channel

# HELD NETS
# Every net that the change leaves is made special, its wires and vias copied as special shapes, so
# that the router sees them as fixed metal and routes only the new wiring. A wire left regular would
# be ripped up and moved by the router even when marked fixed.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [plain [$net getName]]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO: $held nets held"

# TRIMMED ROUTES AND BRANCHES
# A changed net with an old route keeps what the trim left, held like the rest, and each pin that joins
# it moves to a branch net of its own. The branch ends on a pin shape placed on the kept wire that it
# lands on, with that piece taken out of the held copy, so the router reaches it as its own net.
dict for {name -} $changed {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set specials {}
set branches {}
set channel [open $report_dir/metal_eco_trim_plan.txt]
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    set words [split $line " "]
    switch -- [lindex $words 0] {
        old {
            set net [find_net [lindex $words 1]]
            $net setSpecial
            dict set specials [lindex $words 1] [odb::dbSWire_create $net ROUTED]
        }
        hold {
            lassign $words - name kind
            set special [dict get $specials $name]
            switch -- $kind {
                segment {
                    lassign [lrange $words 3 end] layer x1 y1 x2 y2
                    odb::dbSBox_create $special [$tech findLayer $layer] {*}[segment_box $layer $x1 $y1 $x2 $y2] NONE
                }
                rect {
                    lassign [lrange $words 3 end] layer x1 y1 x2 y2
                    odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
                }
                via {
                    lassign [lrange $words 3 end] via_name x y - except
                    set via [find_via $via_name]
                    if {$except eq ""} {
                        odb::dbSBox_create $special $via $x $y NONE
                    } else {
                        foreach box [$via getBoxes] {
                            set layer [$box getTechLayer]
                            if {[$layer getName] ne $except} {
                                odb::dbSBox_create $special $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
                            }
                        }
                    }
                }
                default {
                    error "ECO: unparsed plan line: $line"
                }
            }
        }
        branch {
            lassign $words - name branch
            if {[$block findNet $branch] ne "NULL"} {
                error "ECO: net $branch exists"
            }
            set net [odb::dbNet_create $block $branch]
            set bterm [odb::dbBTerm_create $net $branch]
            $bterm setIoType INOUT
            dict set branches $branch [odb::dbBPin_create $bterm]
        }
        join {
            lassign $words - branch inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect [find_net $branch]
        }
        target {
            lassign $words - branch kind
            set bpin [dict get $branches $branch]
            switch -- $kind {
                segment {
                    lassign [lrange $words 3 end] layer x1 y1 x2 y2
                    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[segment_box $layer $x1 $y1 $x2 $y2]
                }
                rect {
                    lassign [lrange $words 3 end] layer x1 y1 x2 y2
                    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
                }
                via {
                    lassign [lrange $words 3 end] via_name x y layer_name
                    foreach box [[find_via $via_name] getBoxes] {
                        if {[[$box getTechLayer] getName] eq $layer_name} {
                            odb::dbBox_create $bpin [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                        }
                    }
                }
                default {
                    error "ECO: unparsed plan line: $line"
                }
            }
            $bpin setPlacementStatus FIRM
        }
        default {
            error "ECO: unparsed plan line: $line"
        }
    }
}
close $channel
dict for {branch bpin} $branches {
    if {[llength [$bpin getBoxes]] == 0} {
        error "ECO: branch $branch has no target"
    }
}
puts "ECO: [dict size $specials] changed nets keep part of their route, [dict size $branches] branches"

# NEW WIRING
# Branches and the nets that had no route are routed on the layers below Metal4. The router's antenna
# cure is left out, because a branch alone has no driver and would count as open gate area, and it
# would add diodes; the antenna check reads the spliced layout instead.
set eco_top_layer Metal3
set_routing_layers -signal $min_routing_layer-$eco_top_layer
set_thread_count $::env(THREADS)
global_route -allow_congestion -verbose
detailed_route -droute_end_iter $droute_end_iter -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $eco_top_layer -skip_antennas -verbose 1

# Routed length by layer of every net with new wiring, and the branch nets for the splice.
set channel [open $report_dir/metal_eco_nets.txt w]
foreach name [concat [dict keys $changed] [dict keys $branches]] {
    set net [find_net $name]
    set lengths {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                dict incr lengths $layer $length
            } else {
                dict incr lengths [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getName] 1
            }
        }
    }
    set kind [expr {[dict exists $branches $name] ? "branch" : ([dict exists $specials $name] ? "kept" : "routed")}]
    puts $channel "$name $kind [llength [$net getITerms]] $lengths"
}
close $channel
set channel [open $report_dir/metal_eco_route.txt w]
puts $channel [format "%-28s %10d" "nets changed" [dict size $changed]]
puts $channel [format "%-28s %10d" "nets keeping old wires" [dict size $specials]]
puts $channel [format "%-28s %10d" "branches" [dict size $branches]]
puts $channel [format "%-28s %10d" "nets held" $held]
close $channel

# The scratch DEF carries only the new wiring to the splice, so the held copies go first.
foreach net [$block getNets] {
    if {[$net isSpecial] && ![string match {V[DS][DS]} [$net getName]]} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $build_dir/work/scratch.def
