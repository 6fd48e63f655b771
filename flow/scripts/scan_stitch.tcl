# Scan chain stitching

# Order the scan flops along a serpentine through the placement, cut the
# order into SCAN_CHAINS segments of equal length and stitch each from its
# scan_in to its scan_out. At the top, with SCAN_PARTITION_CHAINS chains in
# each partition, segment c then continues through chain c % 2 of the
# partition u_branch<c / 2> before it leaves on scan_out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round(40.0 * $units)}]

# Collect the scan flops with their serpentine keys, in bands of 40 um
set keyed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along [$inst getName] $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
set flops [lmap entry $ordered {lindex $entry 3}]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

proc net_of {block iterm prefix} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_$name"]
    $bterm connect $net
  }
  return $net
}

# Free a net from its constant driver, a tie cell that then has no load
proc free_from_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      $iterm disconnect
      set left [[lindex [$inst getITerms] 0] getNet]
      if {[llength [$inst getITerms]] && ($left eq "NULL" || [llength [$left getITerms]] <= 1)} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# Drive an output net from a data net through a new buffer at the given place
proc buffer_into {block from_net to_net name location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm X] connect $to_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Lower-left corner of a port's pin, where its buffer starts before legalization
proc port_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc is_sync_first_stage {inst} {
  regexp {(^|[./])stage1($|[\[$._])} [$inst getName]
}

# Cut the order into segments and keep a synchronizer's first stage off
# every segment end, where it would feed a port or another level directly
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set segment [lrange $flops $start [expr {$end - 1}]]
  set last [expr {[llength $segment] - 1}]
  for {set pick $last} {$pick > 0 && [is_sync_first_stage [lindex $segment $pick]]} {incr pick -1} {}
  if {$pick != $last} {
    set moved [lindex $segment $pick]
    set segment [lreplace $segment $pick $pick]
    lappend segment $moved
  }
  lappend chains $segment
  set start $end
}

# Stitch each segment
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach segment $chains {
  set in_net [port_net $block "scan_in\[$chain\]"]
  free_from_tie $in_net

  # Buffer the port, so that no scan pin meets the flop directly
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  buffer_into $block $in_net $previous "scan_in_buffer_$chain" [port_location $block "scan_in\[$chain\]"]

  foreach inst $segment {
    set data_in [$inst findITerm SCD]
    $data_in disconnect
    $data_in connect $previous
    set previous [net_of $block [$inst findITerm Q] scan]
  }
  set out_net [port_net $block "scan_out\[$chain\]"]
  free_from_tie $out_net

  # Route the top segment through its partition chain
  set partition_chain {}
  if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
    set per_partition $::env(SCAN_PARTITION_CHAINS)
    set inner [expr {$chain % $per_partition}]
    set partition [$block findInst "u_branch[expr {$chain / $per_partition}]"]
    if {$partition eq "NULL"} {
      error "no partition u_branch[expr {$chain / $per_partition}] for chain $chain"
    }
    set partition_in [$partition findITerm "scan_in\[$inner\]"]
    set partition_out [$partition findITerm "scan_out\[$inner\]"]
    set old_in [$partition_in getNet]
    if {$old_in ne "NULL"} {
      $partition_in disconnect
      free_from_tie $old_in
    }
    $partition_in connect $previous
    set previous [net_of $block $partition_out scan]
    set partition_chain " through [$partition getName] chain $inner"
  }
  buffer_into $block $previous $out_net "scan_out_buffer_$chain" [port_location $block "scan_out\[$chain\]"]

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $segment] flops$partition_chain"
  foreach inst $segment {
    puts $report "  [$inst getName]"
  }
  incr chain
}
close $report

# Join the new buffers to the supplies by the grid's rules
global_connect
puts "Stitched $flop_count scan flops into $chain_count chains"
