# Top pin placement

# Samples enter on the west edge and soft bits leave on the east edge, both
# within the band. The clocks, resets, AXI slave and scan enter on the south
# edge within the vertical arm. Each edge keeps the order of the port list.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]
set band_bottom $::env(PARTITION_HEIGHT)
set band_top [expr {$band_bottom + $::env(BAND_HEIGHT)}]
set arm_left $::env(PARTITION_WIDTH)
set arm_right [expr {$arm_left + $::env(ARM_WIDTH)}]

# Ports that match the patterns, in the order of the top's port list
proc ports_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Place pins one after another down a side edge
proc place_column {names layer x start step} {
  set y $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Place the samples from the north end of the band down, branch 0 first
set samples [ports_matching $block {smp*}]
set sample_top [expr {0.42 * floor(($band_top - 20.0) / 0.42)}]
place_column $samples Metal3 $die_left $sample_top -0.84

# Place the soft-bit stream at the east end of the strip below the banks
set stream [ports_matching $block {sb_* sym_strobe}]
set stream_top [expr {0.42 * floor(($band_bottom + 60.0) / 0.42)}]
place_column $stream Metal3 $die_right $stream_top -0.84

# Place the south group west to east from the middle of the arm, the clocks
# on Metal4 and the rest on Metal2 and Metal4 in turn
set south [ports_matching $block {clk_* scan_clk rst_* s_axi_* scan_en scan_mode scan_in* scan_out*}]
set south_width [expr {0.48 * ([llength $south] + 4)}]
set x [expr {0.48 * round((($arm_left + $arm_right) / 2.0 - $south_width / 2.0) / 0.48)}]
set index 0
foreach name $south {
  if {$name in {clk_core clk_axi scan_clk}} {
    set layer Metal4
  } else {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
  set x [expr {$x + 0.48}]
  incr index
}

# Check that every signal port has a place
set placed_count [expr {[llength $samples] + [llength $stream] + [llength $south]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {$placed_count != $signal_ports} {
  error "pins placed for $placed_count of $signal_ports signal ports"
}
puts "Placed $signal_ports pins: [llength $samples] west, [llength $stream] east, the rest south"
