# Length bound of every net of the list, of the given signal types, whose pins span more than
# trunk_min_span, width plus height, as a dict of net name and length in um.
proc route_length_bounds {nets {types CLOCK}} {
    global trunk_min_span trunk_length_factor trunk_length_margin
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limits {}
    foreach net $nets {
        if {[$net getSigType] ni $types || [$net isSpecial]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} continue
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$span < $trunk_min_span} continue
        dict set limits [$net getName] [expr {round($trunk_length_factor * $span + $trunk_length_margin)}]
    }
    return $limits
}
