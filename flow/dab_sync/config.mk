# Top level

export DESIGN_NAME = dab_sync
export DESIGN_NICKNAME = dab_sync
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/dab_sync.func.sdc

# Hardened partition, from the views that BRANCH_VIEW_DIR holds
export ADDITIONAL_LEFS += $(BRANCH_VIEW_DIR)/dab_branch.lef
export ADDITIONAL_SLOW_LIBS += $(BRANCH_VIEW_DIR)/dab_branch_slow.lib
export ADDITIONAL_FAST_LIBS += $(BRANCH_VIEW_DIR)/dab_branch_fast.lib
export ADDITIONAL_TYP_LIBS += $(BRANCH_VIEW_DIR)/dab_branch_typ.lib
export ADDITIONAL_GDS += $(BRANCH_VIEW_DIR)/dab_branch.gds

# Outline: two partitions and the vertical arm across, two partitions and
# the band up. The core is the die, and the Metal5 tracks lie half a track
# off the rows. The floorplan then takes the rows off the die edges.
export PARTITION_WIDTH = 1266.24
export PARTITION_HEIGHT = 1141.56
export ARM_WIDTH = 120.0
export BAND_HEIGHT = 370.44
export DIE_AREA = 0 0 2652.48 2653.56
export CORE_AREA = 0 0 2652.48 2653.56
export METAL5_TRACK_OFFSET = 0.21

# Floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl

# Banks in the middle of the band height, one west of the centre and two
# east of the partition pin groups with a channel between them
export BANK_WIDTH = 416.64
export BANK_WEST_X = 249.6
export BANK_EAST_X = 1650.24
export BANK_CHANNEL = 84.48

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_top.tcl
export STRAP_OFFSET = 12.96
export PARTITION_STRAP_OFFSET = 12.96
export RESERVED_TRACK_OFFSET = 0

# Lay no soft blockages around the macros. With a halo the macro step blocks
# the whole vertical arm and the strips beside the east bank, and the cells
# then fill 67% of the rows left in the band. The row cuts keep the cells off
# the macro edges all the same.
export MACRO_PLACE_HALO = 0 0

# Placement. The registers at the sample, soft-bit and AXI pins and the
# port buffers move next to their pins after global placement, four lanes
# deep. Clock, reset and scan ports keep their cells where they are.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/stitch_top.tcl
export PORT_REGISTER_LANES = 4
export PORT_REGISTER_SKIP = clk_* rst_* scan_*
export SCAN_CHAINS = 8
export SCAN_PARTITION_CHAINS = 2

# The scan clock is held at 0 in the functional constraints, so the flow's
# port buffering skips it and the stitching step buffers it
export CONSTANT_PORT_BUFFERS = scan_clk

# Clock tree. The tree builder balances each clock on its own, and the AXI
# clock is timed as synchronous with the core clock, so a buffer chain after
# the AXI clock mux brings its tree to the core tree's mean arrival.
export BALANCE_CLOCKS = clk_axi u_clock_reset.u_axi_mux.u_cell/X
export BALANCE_REFERENCE = clk_core
export CLOCK_DELAY_CELL = sg13g2_buf_2

# Repair after the tree in both modes. The scan controls and the shift clock
# port are freed, and the shift constraints are read beside the functional
# ones.
export FREE_CONTROLS = scan_en scan_mode scan_clk
export SHIFT_SDC = $(PROJECT_DIR)/constraints/dab_sync.shift.sdc

# Routing, with the top's own layer reserve
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_final_top.tcl
