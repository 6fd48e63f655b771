# Top floorplan additions

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/pins_top.tcl
source $::env(FLOW_SCRIPTS)/rows_top.tcl
