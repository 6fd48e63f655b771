# Layout tool commands

# Keep nets on a range of routing layers
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Route the given nets ahead of the rest in detailed routing
proc detailed_route_first {nets args} {
  detailed_route {*}$args -first_nets $nets
}

# Check a supply grid as fed at the block's own supply pins alone
proc check_supply_grid {net args} {
  check_power_grid -net $net -fed_at_ports {*}$args
}

# Extract the routed wires for timing
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
