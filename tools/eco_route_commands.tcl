# ECO route commands

# Route the changed nets globally on the design's own tracks. Without the
# option the router adds Metal4 tracks off the DEF's grid where it runs
# short, and most of the new wire then lies off the tracks that the final
# DEF carries.
proc global_route_on_tracks {args} {
  global_route {*}$args -keep_to_tracks
}

# Route the changed nets in detail without new cells, the given nets ahead
# of the rest. An antenna fault is cured by metal bridges alone, because a
# diode or repeater would be a new instance that the splice into the patched
# DEF can't carry. No timing is loaded in the scratch session.
proc detailed_route_in_place {first_nets args} {
  if {[llength $first_nets]} {
    lappend args -first_nets $first_nets
  }
  detailed_route {*}$args -bridge_antennas -no_timing
}
