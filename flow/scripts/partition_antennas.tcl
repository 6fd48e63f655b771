# Antenna diodes at the partitions

# Put a diode beside every input pin of each partition and beside every gate
# that a partition output drives. The abstract shows the router only part of
# the gate and diffusion area behind a pin, so the antenna repair can miss a
# long top net that ends inside a partition.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "no sg13g2_antennanp in the libraries"
}
set row_height [expr {round(3.78 * $units)}]

# Count each partition input's gate area on every layer. The abstract gives
# it only from the layer on which the partition's own wiring reaches the gate
# (LAYER Metal5 and the like), so the router's antenna check saw no gate on
# the top's wire at a pin below that layer. Sign-off's check counts the gate
# on the pin's own layer, and found a Metal4 piece at a partition pin over
# the limit (run r22).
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

# Create a diode on a net at a place, to be legalized later
proc add_diode {block master net name x y} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

set inputs 0
set loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set label [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin_name" _]

    # Place an input's diode just outside the partition edge at the pin
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$y - [$outline yMin] < [$outline yMax] - $y} {
        set y [expr {[$outline yMin] - $row_height}]
      } else {
        set y [$outline yMax]
      }
      add_diode $block $diode_master $net antenna_$label $x $y
      incr inputs
      continue
    }

    # Place an output's diodes at each gate it drives
    set index 0
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || ![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
        continue
      }
      lassign [$load_inst getLocation] x y
      add_diode $block $diode_master $net antenna_${label}_$index $x $y
      incr index
      incr loads
    }
  }
}

# Join the diodes to the supplies and legalize them
if {$inputs + $loads > 0} {
  global_connect
  detailed_placement
  check_placement -verbose
}
puts "Placed $inputs diodes at partition inputs and $loads at gates that partition outputs drive"
