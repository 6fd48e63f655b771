# Partition pin placement

# Every signal pin lies on the south edge, the band-facing edge of the
# north-west copy, packed toward the inner (east) corner so that the four
# copies' buses meet at the centre of the block. The pins take one track
# each, alternating between Metal2 and Metal4, so each layer has a free track
# between two pins. The clock pin is on Metal4 at the corner end, nearest the
# trunk in the vertical arm.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]

# Order the ports from the corner westward by the unit at the top they meet
set groups {wc_* cir_peak_* cir_f2f_* cir_done cir_gi_* cir_rd_* ctl_* sts_* smp_* rst_n scan_*}
set ordered {}
foreach pattern $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && $name ne "clk" && [string match $pattern $name] && $name ni $ordered} {
      lappend names $name
    }
  }
  lappend ordered {*}[lsort -dictionary $names]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {[llength $ordered] + 1 != $signal_ports} {
  error "pin groups cover [llength $ordered] of [expr {$signal_ports - 1}] signal ports"
}

# Place the clock pin at the corner end
set clock_x [expr {$die_right - 24.0}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x $die_bottom] -force_to_die_boundary

# Place the signal pins westward from the clock
set x [expr {$clock_x - 9.6}]
set index 0
foreach name $ordered {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
  set x [expr {$x - 0.48}]
  incr index
}
puts "Placed clk and [llength $ordered] signal pins on the south edge, west end at $x um"
