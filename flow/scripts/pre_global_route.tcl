# Global route preparation

source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
source $::env(FLOW_SCRIPTS)/partition_antennas.tcl

# Keep the clock nets above the leaf level on Metal4 and Metal5. The layer
# range of the clocks alone leaves out the nets into the clock gates.
source $::env(FLOW_SCRIPTS)/upper_clock_nets.tcl
route_on_layers Metal4-Metal5 [get_nets $::upper_clock_nets]
puts "Routing [llength $::upper_clock_nets] clock nets above the leaf level on Metal4 and Metal5"
