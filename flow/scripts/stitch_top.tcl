# Top placement additions: the port registers moved to their pins, scan
# stitching, the SRAM output buffers, then the buffers of the inputs that
# the flow's port buffering skips because the functional constraints hold
# them constant (the scan clock), so that each port meets one buffer

source $::env(FLOW_SCRIPTS)/port_registers_top.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/sram_outputs.tcl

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
  # Hold it on the first legal site at its pin, in the row nearest the pin.
  # The registers and buffers of the neighbouring ports crowd the pin row,
  # and a legalizer that moved this buffer 19 um away and three rows up left
  # its output a 1.07 um Metal3 jog below the first Metal4 via (run r14).
  lassign [port_location $block $name] x y
  set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
  set x [expr {$site * int(round(double($x) / $site))}]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x + [[$buffer getMaster] getWidth]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no row holds the buffer of port $name"
  }
  $buffer setOrient [$nearest getOrient]
  $buffer setLocation $x [[$nearest getBBox] yMin]
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  puts "Buffered port $name for [llength $loads] loads"
}

global_connect
