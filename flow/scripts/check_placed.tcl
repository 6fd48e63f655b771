# Placed database checks

# Fail on a constraint that matches nothing, an unconstrained endpoint or an
# illegal macro in the placed and stitched database.
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the level's constraints with every name and pattern required to match
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query ::matched_$query
  proc $query {args} [format {
    set options [lrange $args 0 end-1]
    if {[llength $args] > 0 && ![string match -* [lindex $args end]] && "-of_objects" ni $options && "-filter" ni $options} {
      foreach pattern [lindex $args end] {
        if {[llength [::matched_%1$s {*}$options $pattern]] == 0} {
          error "%1$s $pattern matches nothing"
        }
      }
    }
    set found [::matched_%1$s {*}$args]
    if {[llength $found] == 0} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename ::matched_$query $query
}
puts "Every object named in [file tail $::env(SDC_FILE)] exists"

# Check that every endpoint has a constraint
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints in [file tail $::env(SDC_FILE)]"
}
puts "Every endpoint is constrained"

# Check that every macro is fixed, inside the core, legally turned and
# clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro [$inst getName] is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros fixed, inside the core and apart"

# Check the legality of the cells
check_placement -verbose
puts "Placement is legal"

# Write the placed design for the checks and tools that read DEF
write_def $::env(RESULTS_DIR)/3_place.def
