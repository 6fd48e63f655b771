# Partition power grid

# Join the cells' and the memories' supply pins
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Tie every Metal1 rail by a via stack to vertical TopMetal1 straps, which
# are the partition's supply pins. Metal1 and Metal5 both run across in
# this kit, so only a vertical layer above them can reach every rail. The
# straps lie symmetric about the partition's centre lines, at the pitch and
# offset of the top's, so that every mirrored copy meets the top's straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the memories' upright Metal4 supply pins with Metal5 straps, which
# the TopMetal1 straps above join
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 10.08 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
