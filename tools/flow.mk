# Tools and flow stages
#
# Included by the root Makefile. Every tool command of the flow stands here.

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
EQCHECK = eqcheck
SIGNOFF = signoff
THREADS = 8
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

LEVELS = dab_branch dab_sync
BUILD = $(CURDIR)/build
RESULTS = results/ihp-sg13g2/$(1)/base

# Top variant that the views, hand-off and layout checks read: the release's
# routed top (base) or the top after an ECO (eco1), which has a sign-off
# configuration, parasitics, state files and hand-off folder of its own
TOP_VARIANT = base
VARIANT = $(if $(filter dab_sync,$(1)),$(TOP_VARIANT),base)
CONFIG_NAME = $(1)$(if $(filter-out base,$(call VARIANT,$(1))),_$(TOP_VARIANT))
STATE = $(BUILD)/$(1)$(if $(filter-out base,$(call VARIANT,$(1))),/$(TOP_VARIANT))
FINAL_RESULTS = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(call VARIANT,$(1))
LAYOUT_DONE = $(if $(filter-out base,$(call VARIANT,$(1))),$(BUILD)/$(TOP_VARIANT)/layout/layout.done,$(BUILD)/$(1)/gds.done)
SIGNOFF_RUN = $(BUILD)/signoff/$(call CONFIG_NAME,$(1))
BRANCH_RESULTS = $(BUILD)/dab_branch/$(call RESULTS,dab_branch)
BRANCH_VIEWS = $(BRANCH_RESULTS)/dab_branch.lef $(BRANCH_RESULTS)/dab_branch_slow.lib $(BRANCH_RESULTS)/dab_branch_fast.lib $(BRANCH_RESULTS)/dab_branch_typ.lib

# Sources of each level from the design description, which sign-off reads,
# the partition a black box at the top
DESIGN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
$(if $(DESIGN_RTL),,$(error No RTL files read from design.json))
$(if $(filter-out rtl/common/% rtl/branch/% rtl/top/%,$(DESIGN_RTL)),$(error design.json lists RTL outside the levels' folders: $(filter-out rtl/common/% rtl/branch/% rtl/top/%,$(DESIGN_RTL))))
RTL_dab_branch = $(filter rtl/common/% rtl/branch/%,$(DESIGN_RTL))
RTL_dab_sync = $(filter rtl/common/% rtl/top/%,$(DESIGN_RTL)) rtl/branch/dab_branch.sv
SDC_dab_branch = constraints/dab_branch.func.sdc
SDC_dab_sync = constraints/dab_sync.func.sdc
SHIFT_SDC_dab_sync = constraints/dab_sync.shift.sdc
PARAMETERS = $(if $(BFLY_COUNT),BFLY_COUNT=$(BFLY_COUNT))
NETLIST = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/$(1).v)

# Stage inputs, hashed by content; the top takes the partition's views too
SCRIPTS_dab_branch = $(wildcard flow/scripts/*_branch.tcl)
SCRIPTS_dab_sync = $(wildcard flow/scripts/*_top.tcl) flow/scripts/partition_straps.tcl flow/scripts/reserved_tracks.tcl $(BRANCH_VIEWS)
SYNTH_INPUTS = $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl
FLOORPLAN_INPUTS = $(call NETLIST,$(1)) $(SDC_$(1)) flow/common.mk flow/$(1)/config.mk \
  $(addprefix flow/scripts/,tracks.tcl routing_layers.tcl cut_rows.tcl check_supplies.tcl scan_swap.tcl) \
  $(SCRIPTS_$(1)) $(LAYOUT_COMMANDS)
PLACE_INPUTS = $(BUILD)/$(1)/floorplan.hash $(addprefix flow/scripts/,padding.tcl scan_stitch.tcl sram_outputs.tcl check_supplies.tcl) \
  $(LAYOUT_COMMANDS)
CTS_INPUTS = $(BUILD)/$(1)/place.hash flow/route.mk $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(addprefix flow/scripts/,padding.tcl post_cts.tcl balance_clocks.tcl)
GRT_INPUTS = $(BUILD)/$(1)/cts.hash $(addprefix flow/scripts/,pre_global_route.tcl routing_layers.tcl partition_antennas.tcl upper_clock_nets.tcl) \
  $(LAYOUT_COMMANDS)
ROUTE_INPUTS = $(BUILD)/$(1)/grt.hash flow/scripts/post_detail_route.tcl $(LAYOUT_COMMANDS)

# Run the flow's stages of one call in order, also under a parallel make,
# because a later stage reads what the one before writes. The flow sources
# PLATFORM_TCL before it loads a design, so every stage and its hooks have
# the laypnr commands of layout.tcl. A script run on its own sources it.
LAYOUT_COMMANDS = tools/layout.tcl
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) OPENROAD_EXE=$(LAYPNR) YOSYS_EXE=/bin/false BRANCH_VIEW_DIR=$(BRANCH_RESULTS) \
  PLATFORM_TCL=$(CURDIR)/$(LAYOUT_COMMANDS)

# Rewrite a stage's hash only when the content of its inputs changes, so that
# make reruns a stage for a changed input and never for a new date alone
define content_hash
	@mkdir -p $(dir $(1))
	@sha256sum $(2) $(if $(3),<(echo '$(3)')) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
$(BUILD)/$(1)/synth.hash: FORCE
	$$(call content_hash,$$@,$$(call SYNTH_INPUTS,$(1)),$(if $(filter dab_branch,$(1)),$$(PARAMETERS)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.hash
	@echo "Synthesizing $(1)"
	@mkdir -p $(BUILD)/$(1)/synth
	$(GATESYN) tools/synth.tcl $(1) $(BUILD)/$(1)/synth $(SDC_$(1)) $(THREADS) $(if $(filter dab_branch,$(1)),$$(PARAMETERS)) -- $$(RTL_$(1)) \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log

$(BUILD)/$(1)/floorplan.hash: $(call NETLIST,$(1)) $(if $(filter dab_sync,$(1)),$(BUILD)/dab_branch/views.done) FORCE
	$$(call content_hash,$$@,$$(call FLOORPLAN_INPUTS,$(1)))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.hash
	@echo "Floorplan of $(1)"
	@mkdir -p $(BUILD)/$(1)/$(call RESULTS,$(1))
	cp $(call NETLIST,$(1)) $(BUILD)/$(1)/$(call RESULTS,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(BUILD)/$(1)/$(call RESULTS,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1)) do-1_synth do-floorplan
	touch $$@

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/floorplan.done FORCE
	$$(call content_hash,$$@,$$(call PLACE_INPUTS,$(1)))

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.hash
	@echo "Placement of $(1)"
	$(call ORFS,$(1)) do-place do-3_6_place_repair_timing
	cp $(BUILD)/$(1)/$(call RESULTS,$(1))/3_6_place_repair_timing.odb $(BUILD)/$(1)/$(call RESULTS,$(1))/3_place.odb
	touch $$@

$(BUILD)/$(1)/checked.done: $(BUILD)/$(1)/place.done flow/scripts/check_placed.tcl $(SDC_$(1))
	@echo "Checks of the placed $(1)"
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl SDC_FILE=$(CURDIR)/$(SDC_$(1)) \
	  RUN_LOG_NAME_STEM=check_placed | grep -E "^(Every|[0-9]+ macros|Placement is|Error)|unconstrained"
	touch $$@

$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.done FORCE
	$$(call content_hash,$$@,$$(call CTS_INPUTS,$(1)))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.hash
	@echo "Clock tree of $(1)"
	$(call ORFS,$(1)) do-cts
	touch $$@

$(BUILD)/$(1)/grt.hash: $(BUILD)/$(1)/cts.done FORCE
	$$(call content_hash,$$@,$$(call GRT_INPUTS,$(1)))

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/grt.hash
	@echo "Global route of $(1)"
	$(call ORFS,$(1)) do-5_1_grt
	touch $$@

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/grt.done FORCE
	$$(call content_hash,$$@,$$(call ROUTE_INPUTS,$(1)))

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.hash
	@echo "Detailed route and fill of $(1)"
	$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/route.done
	@echo "Final report and GDS of $(1)"
	$(call ORFS,$(1)) do-finish do-gds
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) gds-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
place-$(1): $(BUILD)/$(1)/checked.done
cts-$(1): $(BUILD)/$(1)/cts.done
grt-$(1): $(BUILD)/$(1)/grt.done
route-$(1): $(BUILD)/$(1)/route.done
gds-$(1): $(BUILD)/$(1)/gds.done
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Figures of a saved stage, at the slow corner against the level's own SDC
define report_rules
.PHONY: report-$(1)-$(2)
report-$(1)-$(2):
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl REPORT_STAGE=$(2) \
	  SDC_FILE=$(CURDIR)/$(SDC_$(1)) REPORT_FILE=$(BUILD)/$(1)/$(2).figures
	@cat $(BUILD)/$(1)/$(2).figures
endef
REPORT_STAGES = 2_floorplan 3_3_place_gp 3_5_place_dp 3_place 4_cts 5_1_grt 5_route 6_final
$(foreach level,$(LEVELS),$(foreach stage,$(REPORT_STAGES),$(eval $(call report_rules,$(level),$(stage)))))

# Parasitics of a routed level, extracted by sign-off alone at each corner,
# for its timing views and the hand-off
PARASITICS = $(BUILD)/signoff/parasitics_$(call CONFIG_NAME,$(1))/parasitics
CORNER_slow = slow_1p08V_125C
CORNER_typ = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C

define parasitics_rules
$(call STATE,$(1))/parasitics.done: $(call LAYOUT_DONE,$(1)) $(if $(filter dab_sync,$(1)),$(BUILD)/dab_branch/views.done)
	@echo "Parasitics of $(call CONFIG_NAME,$(1))"
	@mkdir -p $(call STATE,$(1))
	$(SIGNOFF) run signoff/$(call CONFIG_NAME,$(1)).toml --only parasitics --out $(BUILD)/signoff/parasitics_$(call CONFIG_NAME,$(1)) \
	  > $(call STATE,$(1))/parasitics.log
	for corner in $(CORNER_slow) $(CORNER_typ) $(CORNER_fast); do test -s $(call PARASITICS,$(1))/$$$$corner.spef; done
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call parasitics_rules,$(level))))

# Abstract and one timing view a corner of a routed level, each corner in a
# session of its own, from its constraints without set_driving_cell and the
# sign-off parasitics of that corner
VIEW_SOURCE = 6_final

define write_views
	grep -v '^ *set_driving_cell' $(SDC_$(1)) > $(call STATE,$(1))/views.sdc
	for corner in slow fast typ; do \
	  $(call ORFS,$(1)) FLOW_VARIANT=$(call VARIANT,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SDC=$(call STATE,$(1))/views.sdc \
	    VIEW_SPEF=$(call PARASITICS,$(1))/$$(case $$corner in slow) echo $(CORNER_slow);; typ) echo $(CORNER_typ);; fast) echo $(CORNER_fast);; esac).spef \
	    RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
	done
endef

# Partition views and layout for the top, from the routed partition
$(BUILD)/dab_branch/views.done: $(call STATE,dab_branch)/parasitics.done $(SDC_dab_branch) flow/scripts/write_views.tcl
	@echo "Views of dab_branch"
	$(call write_views,dab_branch)
	cp $(BRANCH_RESULTS)/6_final.gds $(BRANCH_RESULTS)/dab_branch.gds
	touch $@

# Hand-off views of the top, from its routed database, and the views of
# both levels gathered with their extracted parasitics. mk/handoff.mk adds
# the SDC, pin order, yield reports, insertion table and manifest, and reads
# the views back. The GDS and SPEF lose their time stamps on the way, so that
# a rebuild gives the manifest's checksums.
TOP_RESULTS = $(call FINAL_RESULTS,dab_sync)
HANDOFF = $(BUILD)/handoff$(if $(filter-out base,$(TOP_VARIANT)),_$(TOP_VARIANT))

$(call STATE,dab_sync)/views.done: $(call STATE,dab_sync)/parasitics.done $(SDC_dab_sync) flow/scripts/write_views.tcl flow/scripts/write_handoff_netlist.tcl
	@echo "Views of $(call CONFIG_NAME,dab_sync)"
	$(call write_views,dab_sync)
	$(call ORFS,dab_sync) FLOW_VARIANT=$(TOP_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_netlist.tcl \
	  NETLIST_SOURCE=$(VIEW_SOURCE) NETLIST_OUT=$(TOP_RESULTS)/dab_sync.v RUN_LOG_NAME_STEM=handoff_netlist > /dev/null
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/dab_sync.gds
	touch $@

.PHONY: views-dab_branch views-dab_sync handoff handoff-views
views-dab_branch: $(BUILD)/dab_branch/views.done
views-dab_sync: $(call STATE,dab_sync)/views.done

handoff: handoff-views handoff-readback
	@echo "Hand-off of both levels in $(HANDOFF), listed in $(HANDOFF)/manifest.csv"

handoff-views: views-dab_branch views-dab_sync
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dab_branch $(HANDOFF)/dab_sync
	cp $(addprefix $(BRANCH_RESULTS)/dab_branch,.lef _slow.lib _fast.lib _typ.lib) $(HANDOFF)/dab_branch
	python3 scripts/write_plain_gds.py --gds $(BRANCH_RESULTS)/dab_branch.gds --out $(HANDOFF)/dab_branch/dab_branch.gds
	$(call ORFS,dab_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_handoff_netlist.tcl \
	  NETLIST_SOURCE=$(VIEW_SOURCE) NETLIST_OUT=$(HANDOFF)/dab_branch/dab_branch.v RUN_LOG_NAME_STEM=handoff_netlist > /dev/null
	cp $(addprefix $(TOP_RESULTS)/dab_sync,.lef .v _slow.lib _fast.lib _typ.lib) $(HANDOFF)/dab_sync
	python3 scripts/write_plain_gds.py --gds $(TOP_RESULTS)/dab_sync.gds --out $(HANDOFF)/dab_sync/dab_sync.gds
	$(foreach level,$(LEVELS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
	  test -s $(call PARASITICS,$(level))/$(corner).spef || { echo "No extracted parasitics of $(level) at $(corner)"; exit 1; }; \
	  sed '1,20s/^\*DATE .*/*DATE ""/' $(call PARASITICS,$(level))/$(corner).spef > $(HANDOFF)/$(level)/$(level).$(corner).spef;))
	ls -l $(HANDOFF)/*

# Floorplan and scan check of a placed level
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x*_c2_bm_bist.lef) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/checked.done
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/$(call RESULTS,$(1))/3_place.def \
	  --netlist $(call NETLIST,$(1)) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(CHECK_LEFS) $(if $(filter dab_sync,$(1)),$(BRANCH_RESULTS)/dab_branch.lef) \
	  --chains $(BUILD)/$(1)/$(call RESULTS,$(1))/scan_chains.txt \
	  $(if $(filter dab_sync,$(1)),--partition-chains $(BRANCH_RESULTS)/scan_chains.txt)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: check-floorplan
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# Equivalence of the placed and the routed partition netlist with the
# register transfer level. eqcheck takes no path through a link and no input
# in its working folder, so it runs in the real build folder with its inputs
# one below.
LIBERTY_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
COMMA := ,
SPACE := $(eval) $(eval)
LIBERTY_LIST = $(subst $(SPACE),$(COMMA)$(SPACE),$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))

# Target, stage done first, database, folder
define equivalence_rules
.PHONY: $(1)
$(1): $(2)
	@echo "Equivalence of dab_branch from $(3)"
	rm -rf $(4) && mkdir -p $(4)/in
	$(GATESYN) ref --top dab_branch $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
	  --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(RTL_dab_branch) > $(4)/ref.log 2>&1
	$(call ORFS,dab_branch) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl \
	  NETLIST_SOURCE=$(3) NETLIST_OUT=$(4)/in/net.v RUN_LOG_NAME_STEM=write_netlist_$(3) > /dev/null
	cp -r $(BUILD)/dab_branch/synth/stages $(4)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'dab_branch'" \
	  "verilog_design2_top: 'dab_branch'" \
	  "liberty_files: [$(LIBERTY_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "budget_wall_s: 900" > $(4)/job.yaml
	cd $(4) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
	tail -3 $(4)/eqcheck.log
endef
$(eval $(call equivalence_rules,equivalence-dab_branch,$(BUILD)/dab_branch/checked.done,3_place,$(realpath $(BUILD))/dab_branch/equivalence))
$(eval $(call equivalence_rules,equivalence-dab_branch-routed,$(BUILD)/dab_branch/gds.done,6_final,$(realpath $(BUILD))/dab_branch/equivalence_routed))

# Early sign-off of each level: the placed partition's DEF, and the top's
# synthesized netlist where CI does not place the top
EARLY_dab_branch = $(BUILD)/dab_branch/$(call RESULTS,dab_branch)/3_place.def
EARLY_dab_sync = $(BUILD)/dab_sync/synth/dab_sync.v

.PHONY: early-dab_branch early-dab_sync early-dab_sync-placed
early-dab_branch: $(BUILD)/dab_branch/checked.done
	$(SIGNOFF) run signoff/dab_branch.toml --early $(EARLY_dab_branch)
early-dab_sync: $(BUILD)/dab_sync/synth/dab_sync.v
	$(SIGNOFF) run signoff/dab_sync.toml --early $(EARLY_dab_sync)
early-dab_sync-placed: $(BUILD)/dab_sync/checked.done
	$(SIGNOFF) run signoff/dab_sync.toml --early $(BUILD)/dab_sync/$(call RESULTS,dab_sync)/3_place.def
