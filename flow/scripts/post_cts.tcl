# Repair after the clock tree

# Balance the clocks that the tree builder built apart
if {[info exists ::env(BALANCE_CLOCKS)]} {
  source $::env(FLOW_SCRIPTS)/balance_clocks.tcl
}

# Count the port budgets from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -digits 3
report_clock_skew -digits 3

# Repair setup and hold against the new budgets
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
