# Stage report

# Load the layout tool's own commands
source $::env(PLATFORM_TCL)

# Time a saved stage at the slow corner against the level's own constraints
# and write the figures that the run table keeps.
set results $::env(RESULTS_DIR)
set stage $::env(REPORT_STAGE)
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $results/$stage.odb

# Time behind the tree with its latency, and the budgets counted from it
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the wires from the latest stage that has them
switch -glob $stage {
  5_1_* { estimate_parasitics -global_routing }
  5_* - 6_* { extract_routed $::env(RCX_RULES) }
  default { estimate_parasitics -placement }
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# Collect the timing figures
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
puts $report "stage $stage"
puts $report "setup_wns_ns [format %.3f [expr {min(0.0, $setup_wns)}]]"
puts $report "setup_tns_ns [format %.3f $setup_tns]"
puts $report "setup_worst_slack_ns [format %.3f $setup_wns]"
puts $report "hold_worst_slack_ns [format %.3f $hold_wns]"

# Collect the area and the utilization over the core less macros
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "utilization [format %.4f [expr {$cell_area / ($core_area - $macro_area)}]]"
close $report

# Keep the worst paths for reading
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $::env(REPORT_FILE).paths
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORT_FILE).hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_FILE).electrical
if {$built} {
  report_clock_latency -include_internal_latency -digits 3 > $::env(REPORT_FILE).clock
  report_clock_skew -digits 3 >> $::env(REPORT_FILE).clock
}
