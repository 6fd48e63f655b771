# ECO 1 on the routed top
#
# The root Makefile leaves this file out. Read it after the Makefile and
# mk/eco_regress.mk, as mk/eco_regress.mk shows. Every tool command of the
# change stands here: synthesis of the patched copy, and the layout steps on
# the routed top of 1.1, each writing its own file in $(ECO1_WORK) and the
# variant eco1 beside the top's base results.

ECO1_WORK = $(ECO1_BUILD)/layout
ECO1_RESULTS = $(BUILD)/dab_sync/results/ihp-sg13g2/dab_sync/eco1
ECO1_START = $(BUILD)/dab_sync/$(call RESULTS,dab_sync)
ECO1_TRACKED = $(shell git ls-files rtl tb model tests design.json constraints)

# Rows where the south arm meets the band: every net whose upright wiring
# crosses them keeps its wires, and the router may re-pack the other nets'
# lower wiring in the box where the strobes enter the arm
ECO1_CROWDED = 1266.24 1141 1386.24 1142
ECO1_WINDOW = 1340 1136 1372 1162

# Clock buffer inputs on a rerouted clock net whose Metal4 track an off-grid
# signal wire of 1.1 takes, one a leaf buffer in the band and one a new
# count clock driver: those wires are released, so that the clock net
# reaches each pin from Metal4 as the clock layer rule asks
ECO1_LEAF_PIN = 1308.5 470.0 1309.0 471.0
ECO1_DRIVER_PIN = 1293.0 353.4 1293.4 354.0

ECO1_ENV = TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(SRAM_LEFS) $(BRANCH_RESULTS)/dab_branch.lef" FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
  ECO_ROUTE_COMMANDS=$(CURDIR)/tools/eco_route_commands.tcl LAYOUT_COMMANDS=$(CURDIR)/$(LAYOUT_COMMANDS) \
  METAL5_TRACK_OFFSET=0.21 RESERVED_TRACK_OFFSET=0 \
  PARTITION_WIDTH=1266.24 PARTITION_HEIGHT=1141.56 ARM_WIDTH=120.0 BAND_HEIGHT=370.44 OR_SEED=1 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

.PHONY: eco1 eco1-synth eco1-layout eco1-design signoff-dab_sync_eco1

$(ECO1_BUILD)/copy.hash: FORCE
	$(call content_hash,$@,$(ECO1_PATCHES) $(ECO1_TRACKED))

$(ECO1_BUILD)/copy.done: $(ECO1_BUILD)/copy.hash
	$(MAKE) --no-print-directory $(ECO1_MAKEFILES) eco1-copy
	touch $@

# Design description of the patched copy for sign-off
$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/copy.done scripts/write_eco_design.py
	python3 scripts/write_eco_design.py --copy $(patsubst $(CURDIR)/%,%,$(ECO1_COPY)) --out $@

# Synthesis of the patched RTL, as the base flow does
$(ECO1_BUILD)/synth/dab_sync.v: $(ECO1_BUILD)/copy.done tools/synth.tcl
	@echo "Synthesizing the patched dab_sync"
	@mkdir -p $(ECO1_BUILD)/synth
	cd $(ECO1_COPY) && $(GATESYN) $(CURDIR)/tools/synth.tcl dab_sync $(ECO1_BUILD)/synth $(SDC_dab_sync) $(THREADS) -- \
	  $(sort $(wildcard $(ECO1_COPY)/rtl/common/*.sv)) $(sort $(wildcard $(ECO1_COPY)/rtl/top/*.sv)) $(ECO1_COPY)/rtl/branch/dab_branch.sv \
	  > $(ECO1_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO1_BUILD)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(ECO1_BUILD)/synth/synth.log

# Change list, edit, route of the changed nets, splice and the variant's
# final stages
ECO1_SCRIPTS = scripts/eco_protect_nets.py scripts/gen_eco1_changes.tcl flow/scripts/eco_edit.tcl scripts/eco_hold_nets.py \
  flow/scripts/eco_route.tcl tools/eco_route_commands.tcl scripts/eco_splice.py scripts/def_wiring.py flow/scripts/eco_import.tcl \
  flow/scripts/padding.tcl $(LAYOUT_COMMANDS)

$(ECO1_WORK)/inputs.hash: $(BUILD)/dab_sync/gds.done FORCE
	$(call content_hash,$@,$(ECO1_SCRIPTS) $(ECO1_START)/6_final.def $(ECO1_START)/scan_chains.txt,$(ECO1_CROWDED) $(ECO1_WINDOW) $(ECO1_LEAF_PIN) $(ECO1_DRIVER_PIN))

$(ECO1_WORK)/layout.done: $(ECO1_WORK)/inputs.hash
	@echo "ECO 1 on the routed top"
	python3 scripts/eco_protect_nets.py --def $(ECO1_START)/6_final.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --area $(ECO1_CROWDED) --nets $(ECO1_WORK)/protected.txt --blockages $(ECO1_WORK)/protected_boxes.txt \
	  --crossings $(ECO1_WORK)/crossings.txt
	ECO_START_DB=$(ECO1_START)/6_final.odb ECO_CHAINS=$(ECO1_START)/scan_chains.txt ECO_CHANGES=$(ECO1_WORK)/changes.tsv \
	  ECO_CHAINS_OUT=$(ECO1_WORK)/scan_chains.txt ECO_STROBE_NAME='u_sample_ports.clip_strobe\[%d\]$$_DFF_PP0_' \
	  ECO_COUNT_NAME='u_clip_counts.count\[%d\]$$_DFFE_PP0P_' \
	  $(LAYPNR) -exit -no_init -threads 4 scripts/gen_eco1_changes.tcl > $(ECO1_WORK)/changes.log 2>&1 \
	  || (tail -20 $(ECO1_WORK)/changes.log; exit 1)
	grep -E "^(Stitched|Change list)" $(ECO1_WORK)/changes.log
	$(ECO1_ENV) ECO_START_DB=$(ECO1_START)/6_final.odb ECO_CHANGES=$(ECO1_WORK)/changes.tsv ECO_EDIT_DB=$(ECO1_WORK)/edit.odb \
	  ECO_EDIT_DEF=$(ECO1_WORK)/edit.def ECO_ROUTE_NETS=$(ECO1_WORK)/route_nets.txt ECO_NEW_CELLS=$(ECO1_WORK)/new_cells.txt \
	  ECO_BLOCKAGES=$(ECO1_WORK)/protected_boxes.txt \
	  $(LAYPNR) -exit -no_init -threads 4 flow/scripts/eco_edit.tcl > $(ECO1_WORK)/edit.log 2>&1 \
	  || (tail -20 $(ECO1_WORK)/edit.log; exit 1)
	grep -E "^(Added|Kept|Restored)|DPL-9537" $(ECO1_WORK)/edit.log
	python3 scripts/eco_hold_nets.py --def $(ECO1_WORK)/edit.def --nets $(ECO1_WORK)/route_nets.txt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cells $(ECO1_WORK)/new_cells.txt --protected $(ECO1_WORK)/protected.txt \
	  --window $(ECO1_WINDOW) --upper-window $(ECO1_LEAF_PIN) \
	  --upper-window $(ECO1_DRIVER_PIN) --released $(ECO1_WORK)/released.txt --out $(ECO1_WORK)/scratch.def
	$(ECO1_ENV) ECO_SCRATCH_DEF=$(ECO1_WORK)/scratch.def ECO_ROUTED_DEF=$(ECO1_WORK)/routed.def ECO_REPORTS_DIR=$(ECO1_WORK) \
	  $(LAYPNR) -exit -no_init flow/scripts/eco_route.tcl > $(ECO1_WORK)/route.log 2>&1 \
	  || (tail -20 $(ECO1_WORK)/route.log; exit 1)
	grep -E "Routing [0-9]+ changed|DRT-99(10|21)|Violations left|Antenna check" $(ECO1_WORK)/route.log
	test ! -s $(ECO1_WORK)/eco_route_drc.rpt
	grep -q "Antenna check: 0 of" $(ECO1_WORK)/route.log
	cat $(ECO1_WORK)/route_nets.txt $(ECO1_WORK)/released.txt > $(ECO1_WORK)/routed_nets.txt
	python3 scripts/eco_splice.py --patched $(ECO1_WORK)/edit.def --routed $(ECO1_WORK)/routed.def \
	  --nets $(ECO1_WORK)/routed_nets.txt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(ECO1_WORK)/final.def
	@mkdir -p $(ECO1_RESULTS)
	$(ECO1_ENV) ECO_FINAL_DEF=$(ECO1_WORK)/final.def ECO_FINAL_DB=$(ECO1_RESULTS)/6_1_fill.odb \
	  $(LAYPNR) -exit -no_init flow/scripts/eco_import.tcl > $(ECO1_WORK)/import.log 2>&1 \
	  || (tail -20 $(ECO1_WORK)/import.log; exit 1)
	cp $(ECO1_START)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO1_START)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_WORK)/scan_chains.txt $(ECO1_RESULTS)/scan_chains.txt
	$(call ORFS,dab_sync) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds
	touch $@

eco1-design: $(ECO1_BUILD)/design.json
eco1-synth: $(ECO1_BUILD)/synth/dab_sync.v
eco1-layout: $(ECO1_WORK)/layout.done
eco1: eco1-design eco1-synth eco1-layout

# Whole sign-off of the changed top, marked like the levels' runs
signoff-dab_sync_eco1: eco1 signoff-dab_branch
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/dab_sync_eco1.toml --out $(BUILD)/signoff/dab_sync_eco1 2>&1 | tee $(BUILD)/signoff/dab_sync_eco1.log \
	  || touch $(BUILD)/signoff/dab_sync_eco1.failed

# The changed top with the cells of ECO 1 highlighted
doc/images/dab_sync_eco1.png: $(ECO1_WORK)/layout.done flow/scripts/eco_picture.tcl
	PICTURE_LEFS="$(PICTURE_LEFS_dab_sync)" PICTURE_DEF=$(ECO1_RESULTS)/6_final.def \
	  PICTURE_CELLS="eco1_* u_clip_counts.* u_sample_ports.clip_strobe*" \
	  PICTURE_OUT=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/scripts/eco_picture.tcl > $(ECO1_WORK)/picture.log 2>&1
	test -s $@
