# Clock nets above the leaf level

# Collect every clock net that reaches no clock pin of a flop or memory. The
# nets into the clock gates count as upper nets too, and so do the nets into
# a partition's clock pin, because the tree goes on inside the partition.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  set master [[$db_pin getInst] getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  dict set sinks [$db_pin getName] 1
}
set ::upper_clock_nets {}
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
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

# Add the signal nets that feed a clock net through a buffer, inverter,
# clock multiplexer or clock gate. The scan clock is one, because the
# functional constraints stop it and the tree leaves it a signal net.
set clock_inputs {A A0 A1 CLK}
set queue $clock_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set feed [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $clock_inputs || $feed eq "NULL" || [$feed getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$feed getName] ni $::upper_clock_nets} {
      lappend ::upper_clock_nets [$feed getName]
      lappend queue $feed
    }
  }
}
