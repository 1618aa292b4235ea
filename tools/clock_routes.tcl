# Length bounds of the clock trunks: nets with a bound are routed first and give way last.
dict for {name length} $clock_route_limits {
    set net [get_nets $name]
    if {[llength $net] != 1} {
        error "Clock trunks: no single net is named $name"
    }
    set_net_routing -max_length $length $net
}
