# Partition floorplan additions

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/pins_branch.tcl
