# Top placement additions: scan stitching, then the buffers of the inputs
# that the flow's port buffering skips because the functional constraints
# hold them constant (the scan clock), so that each port meets one buffer

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

set block [ord::get_db_block]
foreach name $::env(CONSTANT_PORT_BUFFERS) {
  set port_net [port_net $block $name]
  set loads [$port_net getITerms]
  if {![llength $loads]} {
    error "port $name drives nothing"
  }
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  $buffered setSigType [$port_net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  # Drive the long wire to both clock muxes with a strong buffer, because a
  # small one left a 1 ns slew and 0.7 ns more latency in shift mode
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${name}_port_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[port_location $block $name]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Buffered port $name for [llength $loads] loads"
}

# Delay the scan clock into the AXI clock multiplexer. That multiplexer
# sits at the south edge next to the pin and the core one in the centre, so
# without the delay the AXI registers shift about 0.2 ns ahead of the core
# registers and the AXI outputs miss hold against the mean arrival.
lassign $::env(SCAN_CLOCK_DELAY) delayed_pin delay_count
set load [$block findITerm $delayed_pin]
if {$load eq "NULL"} {
  error "no pin $delayed_pin"
}
set net [$load getNet]
set place [[$load getInst] getLocation]
$load disconnect
for {set stage 0} {$stage < $delay_count} {incr stage} {
  set next [odb::dbNet_create $block "scan_clk_delayed_$stage"]
  $next setSigType [$net getSigType]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_clk_delay_$stage"]
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $next
  $delay setLocation {*}$place
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  set net $next
}
$load connect $net
puts "Delayed $delayed_pin by $delay_count buffers"
global_connect
