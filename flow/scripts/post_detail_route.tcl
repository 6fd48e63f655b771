# Clock nets routed again

# Route the clock nets above the leaf level again, ahead of the rest. In the
# full route some found the Metal4 track over a pin taken and reached it by a
# jog on Metal2 or Metal3, which the clock layer rule forbids. Routed anew
# with the other wires in place, they get the track and the other wires
# make way.
source $::env(FLOW_SCRIPTS)/upper_clock_nets.tcl
set block [ord::get_db_block]
foreach name $::upper_clock_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route_first $::upper_clock_nets -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -or_seed $::env(OR_SEED) -verbose 1
puts "Routed [llength $::upper_clock_nets] clock nets above the leaf level again"
