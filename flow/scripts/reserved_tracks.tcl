# Reserved Metal5 tracks

# Keep every fourth Metal5 track, counted from the die's lower edge, free
# outside the partitions for chip nets that cross the block. Nothing of the
# top may come within a minimum-width wire and its spacing of such a track.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [$block getTech]
set metal5 [$tech findLayer Metal5]
set metal2 [$tech findLayer Metal2]
set half_width [expr {[$metal5 getWidth] / 2}]
set keep_out [expr {$half_width + [$metal5 getSpacing]}]
set pitch [expr {round(4 * 0.42 * $units)}]
set first [expr {round(($::env(METAL5_TRACK_OFFSET) + $::env(RESERVED_TRACK_OFFSET) * 0.42) * $units)}]
set die [$block getDieArea]

proc near_reserved {y1 y2} {
  upvar pitch pitch first first keep_out keep_out
  set track [expr {$first + $pitch * round(double(($y1 + $y2) / 2 - $first) / $pitch)}]
  foreach candidate [list [expr {$track - $pitch}] $track [expr {$track + $pitch}]] {
    if {$y2 > $candidate - $keep_out && $y1 < $candidate + $keep_out} {
      return 1
    }
  }
  return 0
}

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# The Metal5 shape of a via, placed, or nothing
proc metal5_extent {box} {
  lassign [$box getViaXY] x y
  foreach shape [[via_of $box] getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "Metal5"} {
      return [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return {}
}

# Take the upper part off every rail via stack whose Metal5 landing meets a
# reserved track. Its Via1 stays, and a Metal2 jumper under the strap joins
# it to the rail of the same net two rows away, whose stack is clear. The
# rows lie half a track off the Metal5 tracks, so of four rails in a row the
# two that meet a reserved track alternate with two that do not.
set removed 0
set jumpers 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stacks {}
  set blocked {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![$box isVia]} {
        # Count the landing pads between a stack's vias as part of it
        set layer [[$box getTechLayer] getName]
        if {$layer in {Metal2 Metal3 Metal4 Metal5} && [$box getDY] < $pitch && [$box getDX] < 5 * $pitch} {
          dict lappend stacks $key [list $box $layer]
        }
        continue
      }
      set via [via_of $box]
      set bottom [[$via getBottomLayer] getName]
      dict lappend stacks $key [list $box $bottom]
      set extent [metal5_extent $box]
      if {[llength $extent] && [near_reserved {*}$extent]} {
        dict set blocked $key 1
      }
    }
  }
  foreach key [dict keys $blocked] {
    set has_via1 0
    foreach entry [dict get $stacks $key] {
      lassign $entry box bottom
      if {$bottom eq "Metal1"} {
        set has_via1 1
      } else {
        odb::dbSBox_destroy $box
      }
    }
    incr removed
    if {!$has_via1} {
      continue
    }

    # Find the clear stack of the same net two rows up or down
    lassign $key x y
    set row [expr {round(3.78 * $units)}]
    set partner ""
    foreach other [list [expr {$y + 2 * $row}] [expr {$y - 2 * $row}]] {
      if {[dict exists $stacks [list $x $other]] && ![dict exists $blocked [list $x $other]]} {
        set partner $other
        break
      }
    }
    if {$partner eq ""} {
      error "no clear stack of $net_name beside the stack at [expr {$x / double($units)}] [expr {$y / double($units)}]"
    }
    set jumper [odb::dbSWire_create $net ROUTED]
    set half [expr {round(0.22 * $units)}]
    odb::dbSBox_create $jumper $metal2 [expr {$x - $half}] [expr {min($y, $partner) - $half}] \
      [expr {$x + $half}] [expr {max($y, $partner) + $half}] STRIPE
    incr jumpers
  }
}
puts "Removed the upper part of $removed rail via stacks on reserved tracks, added $jumpers Metal2 jumpers"

# Block each reserved track by one minimum-width wire, across the band in
# full and beside the partitions through the vertical arm only
set band_bottom [expr {round($::env(PARTITION_HEIGHT) * $units)}]
set band_top [expr {round(($::env(PARTITION_HEIGHT) + $::env(BAND_HEIGHT)) * $units)}]
set arm_left [expr {round($::env(PARTITION_WIDTH) * $units)}]
set arm_right [expr {round(($::env(PARTITION_WIDTH) + $::env(ARM_WIDTH)) * $units)}]
set count 0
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
  incr count
}
puts "Reserved $count Metal5 tracks"
