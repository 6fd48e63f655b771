# Partition views

# Write the partition's abstract and one timing view for one corner. Each
# corner has a session of its own, because with several corners loaded
# every view takes the slow clock-to-output. The constraints come without
# set_driving_cell, which the view would count into every arc.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Time the clock through the built tree, so that the model carries its latency
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  # Write the abstract with every signal layer blocked whole. TopMetal1 holds
  # only the supply straps, which are pins, so drop its blockage and let the
  # top lay its straps over them.
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [string match "LAYER *" $words]} {
      set dropping [string match "LAYER TopMetal1 *" $words]
    }
    if {!($in_obstruction && $dropping)} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
