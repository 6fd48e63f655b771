# ECO route of the changed nets

set_thread_count 4
source $::env(ECO_ROUTE_COMMANDS)
source $::env(LAYOUT_COMMANDS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [$block getTech]
set metal5 [$tech findLayer Metal5]

# Check that the DEF brought the top's tracks
set metal5_grid [$block findTrackGrid $metal5]
if {$metal5_grid eq "NULL" || [llength [$block getTrackGrids]] == 0} {
  error "the scratch DEF has no routing tracks"
}
set metal5_offset [expr {round($::env(METAL5_TRACK_OFFSET) * $units)}]
if {[lindex [$metal5_grid getGridY] 0] % round(0.42 * $units) != $metal5_offset} {
  error "Metal5 tracks start at [lindex [$metal5_grid getGridY] 0], not on the offset $metal5_offset"
}
puts "Read [llength [$block getTrackGrids]] track grids, Metal5 rows from [lindex [$metal5_grid getGridY] 0]"

# Count the changed nets
set changed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend changed_nets $net
  }
}
if {[llength $changed_nets] == 0} {
  error "the scratch DEF holds no net to route"
}
puts "Routing [llength $changed_nets] changed nets"

# Block the reserved Metal5 tracks again. The final DEF does not carry the
# obstructions that the grid step lays, so they are rebuilt here by the
# same rule as reserved_tracks.tcl.
set half_width [expr {[$metal5 getWidth] / 2}]
set pitch [expr {round(4 * 0.42 * $units)}]
set first [expr {round(($::env(METAL5_TRACK_OFFSET) + $::env(RESERVED_TRACK_OFFSET) * 0.42) * $units)}]
set die [$block getDieArea]
set band_bottom [expr {round($::env(PARTITION_HEIGHT) * $units)}]
set band_top [expr {round(($::env(PARTITION_HEIGHT) + $::env(BAND_HEIGHT)) * $units)}]
set arm_left [expr {round($::env(PARTITION_WIDTH) * $units)}]
set arm_right [expr {round(($::env(PARTITION_WIDTH) + $::env(ARM_WIDTH)) * $units)}]
set reserved 0
for {set y $first} {$y < [$die yMax]} {incr y $pitch} {
  if {$y - $half_width < [$die yMin] || $y + $half_width > [$die yMax]} {
    continue
  }
  if {$y >= $band_bottom && $y <= $band_top} {
    set spans [list [$die xMin] [$die xMax]]
  } else {
    set spans [list $arm_left $arm_right]
  }
  odb::dbObstruction_create $block $metal5 [lindex $spans 0] [expr {$y - $half_width}] [lindex $spans 1] [expr {$y + $half_width}]
  incr reserved
}
puts "Reserved $reserved Metal5 tracks"

# Count each partition input's gate area on every layer, as the top's
# global route does, so that the antenna check judges partition pins alike
set gate_pins 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      set model [$mterm getDefaultAntennaModel]
      if {$model eq "NULL"} {
        continue
      }
      set area 0.0
      set any_layer 0
      foreach entry [$model getGateArea] {
        lassign $entry entry_area entry_layer
        set area [expr {max($area, $entry_area)}]
        if {$entry_layer eq "NULL"} {
          set any_layer 1
        }
      }
      if {$area > 0 && !$any_layer} {
        $model addGateAreaEntry $area
        incr gate_pins
      }
    }
  }
}
puts "Counted the gate area of $gate_pins partition pins on every layer"

# Set the top's layers and reserves
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.0
}

# Keep the changed clock nets above the leaf level on Metal4 and Metal5, as
# the full route does. Such a net drives only buffers and clock gates.
set upper_nets {}
foreach net $changed_nets {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set upper 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      set upper 0
      break
    }
  }
  if {$upper} {
    lappend upper_nets [$net getName]
  }
}
if {[llength $upper_nets]} {
  route_on_layers Metal4-Metal5 [get_nets $upper_nets]
}
puts "Routing [llength $upper_nets] changed clock nets above the leaf level on Metal4 and Metal5"

# Route the changed nets, the upper clock nets first so that they get the
# Metal4 track over each pin. The held wires fill most gcells where the arm
# meets the band, and a single edge there can end one track over, which
# the detailed router clears, so global congestion is allowed.
global_route_on_tracks -verbose -allow_congestion -congestion_report_file $::env(ECO_REPORTS_DIR)/eco_congestion.rpt
detailed_route_in_place $upper_nets -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed $::env(OR_SEED) \
  -output_drc $::env(ECO_REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Route the upper clock nets again with the other changed nets in place. In
# the first pass one found the Metal4 track over a pin taken and reached it
# by a jog on Metal3, which the clock layer rule forbids.
if {[llength $upper_nets]} {
  foreach name $upper_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route_in_place $upper_nets -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed $::env(OR_SEED) \
    -output_drc $::env(ECO_REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  puts "Routed [llength $upper_nets] changed clock nets above the leaf level again"
}

# Check antennas on the changed nets
set antenna_nets 0
foreach net $changed_nets {
  if {[check_antennas -net [$net getName]] > 0} {
    incr antenna_nets
    puts "Antenna violation on [$net getName]"
  }
}
puts "Antenna check: $antenna_nets of [llength $changed_nets] changed nets violate"

write_def $::env(ECO_ROUTED_DEF)
