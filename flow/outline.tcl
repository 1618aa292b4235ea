# OUTLINE DEF
set outline_file [open $outline_def]
set outline_lines [split [read $outline_file] "\n"]
close $outline_file

set def_units {}
set die_box {}
set row_boxes {}
set pin_entries {}
set entry {}
set in_pins 0
foreach line $outline_lines {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq "" || [string index [lindex $words 0] 0] eq "#"} continue
    if {$in_pins} {
        if {[lrange $words 0 1] eq {END PINS}} {
            set in_pins 0
            continue
        }
        lappend entry {*}$words
        if {[lindex $words end] eq ";"} {
            lappend pin_entries $entry
            set entry {}
        }
        continue
    }
    switch -- [lindex $words 0] {
        UNITS {
            set def_units [lindex $words 3]
        }
        DIEAREA {
            if {[llength $words] != 10} {
                error "Outline: the die of $outline_def is not a rectangle: $line"
            }
            set die_box [list [lindex $words 2] [lindex $words 3] [lindex $words 6] [lindex $words 7]]
        }
        ROW {
            lassign [lrange $words 2 end] site_name x y orient - columns - lines - step_x step_y
            lappend row_boxes [list $site_name $x $y $orient $columns $lines $step_x $step_y]
        }
        PINS {
            set in_pins 1
        }
    }
}
if {$def_units eq "" || $die_box eq "" || $row_boxes eq "" || $pin_entries eq ""} {
    error "Outline: $outline_def lacks UNITS, DIEAREA, ROW or PINS"
}

# CORE FROM THE ROWS
# The core is the rows' extent. Rows were cut around the macros of the earlier release, so their
# pieces give only the extent, and cut_rows cuts the new rows again around this release's macros.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
if {$def_units != $dbu} {
    error "Outline: $outline_def is in units of 1/$def_units um, the database of 1/$dbu um"
}
set site_master NULL
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
if {$site_master eq "NULL"} {
    error "Outline: no site $site in the libraries"
}
set site_x [$site_master getWidth]
set site_y [$site_master getHeight]
set core_box {}
foreach row $row_boxes {
    lassign $row site_name x y orient columns lines step_x step_y
    if {$site_name ne $site || $orient ni {N FS}} {
        error "Outline: row at ($x $y) of $outline_def is of site $site_name, orientation $orient"
    }
    set x1 [expr {$x + ($columns - 1) * $step_x + $site_x}]
    set y1 [expr {$y + ($lines - 1) * $step_y + $site_y}]
    if {$core_box eq ""} {
        set core_box [list $x $y $x1 $y1]
    } else {
        lassign $core_box cx0 cy0 cx1 cy1
        set core_box [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
    }
}

proc to_microns {values} {
    global dbu
    set result {}
    foreach value $values {
        lappend result [format %.3f [expr {double($value) / $dbu}]]
    }
    return $result
}
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign [to_microns [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] \
    [expr {$core_y1 - $core_y0}] [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}]]] \
    die_width die_height core_width core_height margin_x margin_y
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), from %s" \
    $die_width $die_height $core_width $core_height {*}[lrange [to_microns $core_box] 0 1] $outline_def]

initialize_floorplan -site $site -die_area [to_microns $die_box] -core_area [to_microns $core_box]

set die [$block getDieArea]
set core [$block getCoreArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $die_box} {
    error "Outline: the die came out as [$die xMin] [$die yMin] [$die xMax] [$die yMax], not $die_box"
}
if {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ne $core_box} {
    error "Outline: the core came out as [$core xMin] [$core yMin] [$core xMax] [$core yMax], not $core_box"
}

# PIN ENTRIES
# Supply pins are left to the power grid stage, which draws its taps on the edge straps. The frozen
# check passed a floorplan that had no supply pins at all, so the taps are held only by comparing
# the LEF views with scripts/check_pins.py.
set outline_pins {}
set supply_pins {}
foreach entry $pin_entries {
    set name [lindex $entry 1]
    set pin [dict create direction INOUT use SIGNAL special 0 ports {}]
    set port {}
    set count [llength $entry]
    for {set index 2} {$index < $count} {incr index} {
        set word [lindex $entry $index]
        switch -- $word {
            DIRECTION { dict set pin direction [lindex $entry [incr index]] }
            USE { dict set pin use [lindex $entry [incr index]] }
            SPECIAL { dict set pin special 1 }
            PORT {
                if {$port ne ""} { dict lappend pin ports $port }
                set port {}
            }
            LAYER {
                lappend port {*}[lmap offset {1 3 4 7 8} {lindex $entry [expr {$index + $offset}]}]
                incr index 9
            }
            PLACED - FIXED - COVER {
                lappend port $word [lindex $entry [expr {$index + 2}]] [lindex $entry [expr {$index + 3}]] \
                    [lindex $entry [expr {$index + 5}]]
                incr index 5
            }
        }
    }
    if {$port ne ""} { dict lappend pin ports $port }
    if {[dict get $pin special] || [dict get $pin use] in {POWER GROUND}} {
        lappend supply_pins $name
        continue
    }
    dict set outline_pins $name $pin
}

# PORTS AGAINST PINS
set missing {}
set mismatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $outline_pins $name]} {
        lappend missing $name
    } elseif {[$bterm getIoType] ne [dict get $outline_pins $name direction]} {
        lappend mismatched "$name ([$bterm getIoType], [dict get $outline_pins $name direction] in the outline)"
    }
}
set extra {}
foreach name [dict keys $outline_pins] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend extra $name
    }
}
foreach {names text} [list $missing "ports without a pin in $outline_def" \
                          $extra "pins of $outline_def that the design lacks" \
                          $mismatched "ports of another direction than in $outline_def"] {
    if {$names ne ""} {
        puts "Outline: [llength $names] $text: [join $names {, }]"
    }
}
if {$missing ne "" || $extra ne "" || $mismatched ne ""} {
    error "Outline: the design's ports and the pins of $outline_def differ"
}

# PLACE PINS
# The pins are drawn into the database exactly as the outline has them. place_pin stops here with
# PPL-0022 (no routing tracks), because the floorplan makes its tracks only after this point.
set tech [$db getTech]
set placed 0
dict for {name pin} $outline_pins {
    set bterm [$block findBTerm $name]
    foreach port [dict get $pin ports] {
        lassign $port layer_name x0 y0 x1 y1 status px py orient
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || $orient ne "N" || $status eq ""} {
            error "Outline: pin $name of $outline_def is on layer $layer_name, placed $status in orientation $orient"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
        $bpin setPlacementStatus $status
    }
    incr placed
}
puts "Outline: $placed pins placed as $outline_def has them, [llength $supply_pins] supply pins left to the power grid"
