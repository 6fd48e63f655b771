# Top macro placement

# The partitions take the corners, all designed as the north-west copy and
# mirrored into place, so that every copy's pins face the centre of the
# block.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partition_width $::env(PARTITION_WIDTH)
set partition_height $::env(PARTITION_HEIGHT)
set east [expr {$partition_width + $::env(ARM_WIDTH)}]
set north [expr {$partition_height + $::env(BAND_HEIGHT)}]

proc find_instance {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $pattern in [$block getName]"
}

# Place the partitions at the corners
set placed {}
foreach {name x y orientation} [list \
    u_branch0 0.0 $north R0 \
    u_branch1 $east $north MY \
    u_branch2 0.0 0.0 MX \
    u_branch3 $east 0.0 R180] {
  set inst [find_instance $block $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  lappend placed $inst
}

# Place the previous-symbol banks in the middle of the band height, pins
# down. Two lie in the east band beyond the partition pin groups with a
# channel between them, and one in the west band between the sample pins and
# the pin groups, so that the column beside the arm stays open for wires
# that cross the band. Each bank's lower edge lies on a reserved track, so
# that its Metal5 straps fall between the reserved tracks, which repeat
# every 1.68 um.
set first_track [expr {$::env(METAL5_TRACK_OFFSET) + $::env(RESERVED_TRACK_OFFSET) * 0.42}]
set east_second [expr {$::env(BANK_EAST_X) + $::env(BANK_WIDTH) + $::env(BANK_CHANNEL)}]
foreach {name bank_x} [list \
    u_prev0 $::env(BANK_WEST_X) \
    u_prev1 $::env(BANK_EAST_X) \
    u_prev2 $east_second] {
  set inst [find_instance $block "*${name}?u_macro"]
  set bank_width [expr {[[$inst getMaster] getWidth] / double($units)}]
  set bank_height [expr {[[$inst getMaster] getHeight] / double($units)}]
  if {abs($bank_width - $::env(BANK_WIDTH)) > 0.001} {
    error "bank $name is $bank_width um wide, BANK_WIDTH is $::env(BANK_WIDTH)"
  }
  set centred [expr {$partition_height + ($::env(BAND_HEIGHT) - $bank_height) / 2}]
  set bank_y [expr {$first_track + 1.68 * round(($centred - $first_track) / 1.68)}]
  set bank_x [expr {0.48 * round($bank_x / 0.48)}]
  place_macro -macro_name [$inst getName] -location [list $bank_x $bank_y] -orientation R0 -exact
  lappend placed $inst
}

foreach inst $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Macro [$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]"
}
