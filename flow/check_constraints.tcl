set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)
set report [open $::env(CHECK_REPORT) w]

source $flow_dir/libraries.tcl
read_db $build_dir/4_place.odb

# EMPTY QUERIES
# Every object query of the constraints must find something, or a constraint applies to nothing.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_clocks get_nets} {
    rename $command ${command}_unchecked
    proc $command {args} [format {
        set found [%1$s_unchecked {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries [list %1$s {*}$args]
        }
        return $found
    } $command]
}
read_sdc $::env(SDC_FILE)
foreach query $empty_queries {
    puts $report "FAIL matches nothing: $query"
}

# ENDPOINTS AND CLOCKS
# check_setup returns 1 when it finds nothing. Input delays are left out, since the reset ports
# are bounded by set_max_delay instead.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $::env(CHECK_REPORT).setup]
set channel [open $::env(CHECK_REPORT).setup]
set setup_text [string trim [read $channel]]
close $channel

# Two kinds of endpoint that check_setup lists as unconstrained are allowed. The flow's mode leaves
# test_mode's own paths untimed, since both sign-off modes hold it constant, so an endpoint that only
# test_mode reaches (a clock gate's SCE) is allowed in that mode. The first stage of a synchronizer
# that takes a reset port on its data pin has no clocked start, and is allowed in every mode when
# the reset ports' set_max_delay times its path. Any other unconstrained endpoint fails.
set reset_ports {rst_n fb_rst_n reg_rst_n}
if {[regexp {^Warning: There (?:are|is) [0-9]+ unconstrained endpoints?\.\n(.*)$} $setup_text -> listed]} {
    set others {}
    set allowed_test 0
    set allowed_reset {}
    foreach name [split $listed \n] {
        set name [string trim $name]
        set pin [get_pins -quiet $name]
        set start_names {}
        if {[llength $pin]} {
            set start_names [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only] {get_full_name $start}]]
        }
        set bounded 0
        set only_resets [expr {[llength $start_names] > 0}]
        foreach start $start_names {
            if {$start ni $reset_ports} {
                set only_resets 0
            }
        }
        if {$only_resets} {
            with_output_to_variable text {report_checks -to $pin -path_delay max -digits 3}
            set bounded [expr {[string match "*Path Group: path delay*" $text] && [regexp {max_delay} $text] && [regexp {slack \(MET\)} $text]}]
        }
        if {$::env(PPMRX_SDC_MODE) eq "flow" && $start_names eq {test_mode}} {
            incr allowed_test
        } elseif {$bounded} {
            lappend allowed_reset $name
        } else {
            lappend others $name
        }
    }
    puts $report "allowed: $allowed_test unconstrained endpoints that only test_mode reaches"
    foreach name $allowed_reset {
        puts $report "allowed: $name, reached by reset ports only and timed by their set_max_delay"
    }
    set setup_text [expr {[llength $others] ? "unconstrained endpoints:\n  [join $others "\n  "]" : ""}]
    set clean 1
}
if {!$clean || $setup_text ne ""} {
    puts $report "FAIL check_setup:\n$setup_text"
}

# SUPPLY PINS
# Every supply pin of every placed instance, repair buffers included, must sit on a supply net.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend unconnected "[$inst getName]/[$mterm getName]"
        }
    }
}
foreach pin [lrange $unconnected 0 19] {
    puts $report "FAIL supply pin on no supply net: $pin"
}
if {[llength $unconnected] > 20} {
    puts $report "FAIL and [expr {[llength $unconnected] - 20}] more supply pins on no supply net"
}

set failed [expr {[llength $empty_queries] || !$clean || $setup_text ne "" || [llength $unconnected]}]
puts $report [expr {$failed ? "FAILED" : "PASSED: every query matches, no unconstrained endpoint, clock or loop, every supply pin on a supply net"}]
close $report
if {$failed} {
    error "constraints check failed, see $::env(CHECK_REPORT)"
}
