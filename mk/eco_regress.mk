# Long regression and checks of ECO 1

# The root Makefile leaves this file and tools/eco.mk out. Read both after it
# to run a target of the ECO (make -f Makefile -f mk/eco_regress.mk -f
# tools/eco.mk eco1), and name them again in every make call of these rules.
# The patches apply only to a tree that holds release 1.1's RTL, as the
# checkout of release 1.2 does.
ECO1_MAKEFILES = -f Makefile -f mk/eco_regress.mk -f tools/eco.mk

# The 1.1 tree stays as it is, so the regression of release 1.2 runs in a
# copy of the tracked files with every patch of ECO 1 applied, in this order.
ECO1_PATCHES = eco/rtl.patch eco/design.patch eco/model.patch eco/tb.patch eco/regress.patch
ECO1_BUILD = $(BUILD)/eco1
ECO1_COPY = $(ECO1_BUILD)/src

.PHONY: eco1-copy regress-eco1
eco1-copy:
	@echo "Copying the tree to $(ECO1_COPY) with $(ECO1_PATCHES)"
	rm -rf $(ECO1_COPY) && mkdir -p $(ECO1_COPY)
	git ls-files -z | tar --null -cf - -T - | tar -xf - -C $(ECO1_COPY)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_COPY) < $$patch || exit 1; done

# Every run of the long regression on the patched copy, or one of them
# (make regress-eco1-clip_wrap)
regress-eco1: eco1-copy
	$(MAKE) -C $(ECO1_COPY) regress BUILD=$(ECO1_BUILD)

regress-eco1-%: eco1-copy
	$(MAKE) -C $(ECO1_COPY) regress-$* BUILD=$(ECO1_BUILD)

# Scan shift and four-state reset simulation of the top after ECO 1: the
# changed layout's chains through the partition's netlist, which
# check-scan-dab_branch writes first, and the patched copy's RTL
.PHONY: check-scan-dab_sync-eco1 check-reset-x-eco1
check-scan-dab_sync-eco1: LEVEL_RESULTS = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco1
check-scan-dab_sync-eco1:
	test -s $(CHECKS)/scan_dab_branch/dab_branch.v
	$(call scan_run,dab_sync,$(CHECKS)/scan_dab_sync_eco1,$(ECO1_RESULTS)/6_final.def)

check-reset-x-eco1: RESET_X_SOURCES = $(sort $(DESIGN_RTL) rtl/top/clip_counts.sv)
check-reset-x-eco1: eco1-design
	$(call reset_x_run,$(ECO1_COPY),$(CHECKS)/reset_x_eco1)
	grep -qx "RESET X PASS" $(CHECKS)/reset_x_eco1/run.log

# Worst setup and hold paths through ECO 1's cells in the functional mode,
# on the changed top's netlist and parasitics from its sign-off run
ECO1_PATH_CELLS = eco1_* u_clip_counts.* u_sample_ports.clip_strobe*
ECO1_PATH_RUNS = setup-slow_1p08V_125C hold-fast_1p32V_m40C
ECO1_SIGNOFF_RUN = $(BUILD)/signoff/dab_sync_eco1
eco_path_check = $(firstword $(subst -, ,$(1)))
eco_path_corner = $(lastword $(subst -, ,$(1)))

.PHONY: report-eco1-paths
report-eco1-paths:
	@mkdir -p $(CHECKS)/eco1_paths
	$(foreach run,$(ECO1_PATH_RUNS),CHECK_CORNER=$(call eco_path_corner,$(run)) CHECK_PATH=$(call eco_path_check,$(run)) \
	  CHECK_CELLS="$(ECO1_PATH_CELLS)" CHECK_PATH_COUNT=5 CHECK_SDC=constraints/dab_sync.func.sdc \
	  CHECK_LIBERTY="$(LIBERTY_$(call eco_path_corner,$(run))) $(BRANCH_RESULTS)/dab_branch_$(VIEW_NAME_$(call eco_path_corner,$(run))).lib" \
	  CHECK_NETLIST=$(ECO1_SIGNOFF_RUN)/layout/final.v CHECK_SPEF=$(ECO1_SIGNOFF_RUN)/parasitics/$(call eco_path_corner,$(run)).spef \
	  $(CHECK_TIMER) scripts/report_eco_paths.tcl > $(CHECKS)/eco1_paths/$(run).rpt 2>&1 \
	  && grep -q "^ECO PATHS DONE" $(CHECKS)/eco1_paths/$(run).rpt || { tail -5 $(CHECKS)/eco1_paths/$(run).rpt; exit 1; };)
	@head -20 $(CHECKS)/eco1_paths/setup-slow_1p08V_125C.rpt
