# Clock balance

# The tree builder balances each clock on its own, yet the clocks of
# BALANCE_CLOCKS are timed as synchronous with BALANCE_REFERENCE. Each gets a
# chain of buffers after its root pin until the mean late arrival at its flops
# meets that of the reference within half a buffer.

# Take the mean late arrival at a clock's flops, leaving out macros and
# partitions
proc mean_flop_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "clock $clock reaches no flop"
  }
  return [expr {$sum / $count}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell $::env(CLOCK_DELAY_CELL)
set reference [mean_flop_arrival $::env(BALANCE_REFERENCE)]
foreach {clock root_pin} $::env(BALANCE_CLOCKS) {
  set root [sta::sta_to_db_pin [get_pins $root_pin]]
  lassign [[$root getInst] getLocation] x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set before [mean_flop_arrival $clock]
  set arrival $before
  set step 0.0
  set chain {}

  # Add one buffer at a time at the root pin, which pushes the tree behind it
  while {$reference - $arrival > $step / 2} {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $root_pin]] \
      -location $location -buffer_name ${clock}_delay -net_name ${clock}_delay]
    lappend chain $buffer
    estimate_parasitics -placement
    set later [mean_flop_arrival $clock]
    set step [expr {$later - $arrival}]
    set arrival $later
    if {$step <= 0.0} {
      error "a buffer at $root_pin made $clock no later"
    }
  }

  # Keep the chain as built and route its nets as clock nets
  foreach buffer $chain {
    set inst [sta::sta_to_db_inst $buffer]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setSigType CLOCK
      }
    }
    set_dont_touch $buffer
  }

  # Measure again with the chain legalized
  detailed_placement
  estimate_parasitics -placement
  set arrival [mean_flop_arrival $clock]
  puts [format "Delayed %s by %d %s: mean flop arrival %.3f ns, before %.3f ns, %s %.3f ns" \
    $clock [llength $chain] $cell $arrival $before $::env(BALANCE_REFERENCE) $reference]
}
