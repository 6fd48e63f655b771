# Partition macro placement

# The symbol banks face the transform engine between them, the weight bank
# faces the weighting logic along the south edge, and the impulse bank takes
# the north-east corner. Every macro sits on the core edge it touches.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro ${name}/u_macro in [$block getName]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# Place the first symbol bank along the north edge, pins down
set sym0 [find_macro $block u_sym0]
lassign [macro_size $sym0] bank_width bank_height
set sym0_y [expr {$core_top - $bank_height}]
place_macro -macro_name [$sym0 getName] -location [list $core_left $sym0_y] -orientation R0 -exact

# Mirror the second bank below it across the engine strip. The height left
# after the three banks and the blocked gap below the second is split evenly
# between the engine strip and the south strip.
set sym1 [find_macro $block u_sym1]
set engine_strip [expr {($core_top - $core_bottom - 3 * $bank_height - $::env(BANK_GAP)) / 2}]
set engine_strip [expr {0.01 * round(100 * $engine_strip)}]
set sym1_y [expr {$sym0_y - $engine_strip - $bank_height}]
place_macro -macro_name [$sym1 getName] -location [list $core_left $sym1_y] -orientation MX -exact

# Place the weight bank below, pins down to the weighting logic
set weights [find_macro $block u_weights]
lassign [macro_size $weights] weights_width weights_height
set weights_y [expr {$sym1_y - $::env(BANK_GAP) - $weights_height}]
place_macro -macro_name [$weights getName] -location [list $core_left $weights_y] -orientation R0 -exact

# Place the impulse bank in the north-east corner
set impulse [find_macro $block u_impulse]
lassign [macro_size $impulse] impulse_width impulse_height
place_macro -macro_name [$impulse getName] -location [list [expr {$core_right - $impulse_width}] [expr {$core_top - $impulse_height}]] -orientation R0 -exact

foreach inst [list $sym0 $sym1 $weights $impulse] {
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] at [$inst getOrient] [expr {double([lindex [$inst getLocation] 0]) / $units}] [expr {double([lindex [$inst getLocation] 1]) / $units}]"
}
