# Worst paths through the cells of an ECO

set corner $::env(CHECK_CORNER)
set check $::env(CHECK_PATH)
set patterns $::env(CHECK_CELLS)

source [file join [file dirname [info script]] check_common.tcl]

proc stop {words} {
  puts "FAIL  $words"
  puts "ECO PATHS FAIL"
  exit 1
}

puts "Worst $check paths through the ECO's cells at $corner"

# Read the libraries, the routed netlist and its parasitics
read_libraries $::env(CHECK_LIBERTY)
readable $::env(CHECK_NETLIST) "netlist"
read_verilog $::env(CHECK_NETLIST)
if {[catch {link_design dab_sync} message]} {
  stop "cannot link dab_sync: $message"
}
readable $::env(CHECK_SPEF) "parasitics"
read_spef $::env(CHECK_SPEF)

# Apply the mode's constraints with the tree built
set clock_tree_built 1
readable $::env(CHECK_SDC) "constraints"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  stop "cannot read $::env(CHECK_SDC): $message"
}
set_propagated_clock [all_clocks]

# Collect the data pins of the new cells
set pins {}
foreach pattern $patterns {
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  stop "no output pin of a cell matches $patterns"
}
puts "      [llength $pins] output pins of the ECO's cells"

# Report the worst paths through them
set delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -through $pins -group_path_count $::env(CHECK_PATH_COUNT) \
  -format end -digits 3
report_checks -path_delay $delay -through $pins -digits 3 -fields {fanout}
puts "ECO PATHS DONE"
