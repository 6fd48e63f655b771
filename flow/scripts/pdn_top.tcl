# Top power grid

# Join the cells', the banks' and the partitions' supply pins
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tie the rails of the cross to vertical TopMetal1 straps on the pitch and
# offset of the partitions' own, which they meet end to end at the
# partition edges, so that each column of straps runs the block's height
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the banks' Metal4 supply pins with Metal5 straps between the
# reserved tracks. A strap of 1.0 um centred between two reserved tracks
# keeps a minimum-width wire and its spacing clear of both.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_.*} -halo 0.0
add_pdn_stripe -grid banks -layer Metal5 -width 1.0 -pitch 6.72 -offset 0.84
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

