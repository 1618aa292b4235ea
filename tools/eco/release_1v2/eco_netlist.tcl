# The router's netlist update: registers, macros and ports take the signals of the new netlist, and
# the cells that still serve them stay. Sourced by the functional ECO with ECO_NETLIST set.
set eco_changed_nets [update_netlist $::env(ECO_NETLIST)]
puts "ECO: the netlist update changed the pins of $eco_changed_nets nets"
