# Length bounds of the clock trunks and of the nets that an ECO reroutes: nets with a bound are
# routed first and give way last.
dict for {name length} $route_length_limits {
    set net [get_nets $name]
    if {[llength $net] != 1} {
        error "Route bounds: no single net is named $name"
    }
    set_net_routing -max_length $length $net
}
