# Clock nets above the leaf level

# Collect every clock net that reaches no clock pin of a flop or macro. The
# nets into the clock gates count as upper nets too.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [[sta::sta_to_db_pin $pin] getName] 1
}
set ::upper_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $sinks [$iterm getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend ::upper_clock_nets [$net getName]
  }
}
