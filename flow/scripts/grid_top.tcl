# Top grid additions

source $::env(FLOW_SCRIPTS)/partition_straps.tcl
source $::env(FLOW_SCRIPTS)/reserved_tracks.tcl
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
