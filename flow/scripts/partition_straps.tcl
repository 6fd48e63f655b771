# Partition strap joints

# Lay a copy of each partition supply pin over the pin, reaching a few
# microns past the partition's edges, where the cross's straps of the same
# pitch and offset end. The abstract leaves TopMetal1 open for this.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer TopMetal1]
set reach [expr {round(6.0 * $units)}]
set die [$block getDieArea]

proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 { }
    MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    default { error "partition [$inst getName] has orientation [$inst getOrient]" }
  }
  list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]
}

set joints 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dab_branch"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        lassign [placed_box $inst $box] x1 y1 x2 y2
        set y1 [expr {max([$die yMin], $y1 - $reach)}]
        set y2 [expr {min([$die yMax], $y2 + $reach)}]
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
        incr joints
      }
    }
  }
}
puts "Joined the partitions' supply pins with $joints strap pieces"
