# Supply connection check

# Stop the flow where an instance leaves a supply pin open or a grid has a
# piece that no supply pin reaches.
set block [ord::get_db_block]
set open_pins 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}

# Check the grid alone until the cells are placed on it
set stage_option [expr {$placed ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  check_supply_grid $net {*}$stage_option
}
puts "Supplies connected"
