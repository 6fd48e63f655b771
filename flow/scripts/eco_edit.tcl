# Functional change on the routed top

# Adds the cells, nets and connections of a change list to the routed
# database, places the new cells on free sites and refills the rows. Only
# new cells move: every start cell is locked while the new ones are
# legalized. The wires of every new or changed net are removed, so that the
# router takes exactly those nets.

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the change list: nets and cells first, then the connections
set new_cells {}
set route_nets {}
set list_file [open $::env(ECO_CHANGES)]
set lines {}
foreach line [split [read $list_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  lappend lines [list [expr {[lindex $fields 0] in {net cell} ? 0 : 1}] $fields]
}
close $list_file
foreach entry [lsort -integer -index 0 $lines] {
  set fields [lindex $entry 1]
  switch [lindex $fields 0] {
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
        error "net [lindex $fields 1] exists already"
      }
      lappend route_nets [lindex $fields 1]
    }
    cell {
      lassign $fields kind name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "cell $name exists already"
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    connect {
      lassign $fields kind name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "$name/$pin is connected already"
      }
      $iterm connect [$block findNet $net_name]
    }
    rewire {
      lassign $fields kind name pin old_name net_name
      set iterm [[$block findInst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne $old_name} {
        error "$name/$pin is on [[$iterm getNet] getName], not on $old_name"
      }
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
    }
    changed {
      lappend route_nets [lindex $fields 1]
    }

    default {
      error "unknown change '[join $fields]'"
    }
  }
}
global_connect
puts "Added [llength $new_cells] cells; [llength $route_nets] nets to route"

# Take out the fill, keeping its places
set fills {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# Legalize the new cells with every start cell locked
set start_status {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    lappend start_status [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

source $::env(FLOW_SCRIPTS)/padding.tcl

# Keep the new cells off the lower wiring of the nets that cross the
# crowded area, so that those nets keep their wires
set blockages {}
if {[info exists ::env(ECO_BLOCKAGES)]} {
  set blockage_file [open $::env(ECO_BLOCKAGES)]
  foreach line [split [read $blockage_file] \n] {
    if {[llength $line] == 4} {
      lassign $line x1 y1 x2 y2
      lappend blockages [odb::dbBlockage_create $block $x1 $y1 [expr {max($x2, $x1 + 1)}] [expr {max($y2, $y1 + 1)}]]
    }
  }
  close $blockage_file
  puts "Kept new cells off [llength $blockages] boxes of wiring"
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach entry $start_status {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

check_placement -verbose

# Put back each fill cell that no new cell overlaps, then fill the gaps
set taken {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach fill $fills {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement $::env(FILL_CELLS)
global_connect
puts "Restored $restored fill cells, dropped $dropped under new cells, and filled the gaps"
check_placement -verbose

# Remove the wires of the nets to route
foreach name $route_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
set nets_out [open $::env(ECO_ROUTE_NETS) w]
puts $nets_out [join $route_nets \n]
close $nets_out

# Write the new cells' and their pins' boxes for the route's pin access
set cells_out [open $::env(ECO_NEW_CELLS) w]
foreach inst $new_cells {
  set box [$inst getBBox]
  puts $cells_out "cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    puts $cells_out "pin [$inst getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $cells_out
