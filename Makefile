# DAB diversity synchronizer

include tools/flow.mk
include mk/checks.mk
include mk/flat_timing.mk
include mk/current_density.mk
include mk/antenna.mk
include mk/handoff.mk
include mk/regress.mk
include mk/abstract.mk

# Both levels through placement
.PHONY: all
all: place-dab_branch place-dab_sync

# Checks that CI runs on every landing. They run side by side, because the
# two levels' mutant runs alone take about 12 minutes each.
CI_JOBS = 6
.PHONY: ci ci-checks ci-flow ci-equivalence ci-early ci-floorplan
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-checks
ci-checks: test ci-flow ci-equivalence ci-early ci-floorplan
ci-flow: place-dab_branch
ci-equivalence: equivalence-dab_branch
ci-early: early-dab_branch early-dab_sync
ci-floorplan: check-floorplan-dab_branch

# Function: model self-tests, the engine's unit testbench, and sign-off's
# bench, coverage and mutants at both levels
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ENGINE_BENCH = $(BUILD)/engine_bench
ENGINE_FILES = tb/fft_engine_tb.sv rtl/branch/fft_engine.sv rtl/branch/fft_butterfly.sv \
  rtl/common/twiddle_rom.sv rtl/common/sram_512x64.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: test test-docs test-model test-engine test-bench
test: test-docs test-model test-engine test-branch-reset test-bench

test-docs:
	for page in README.rst doc/*.rst runs/*.rst tools/*.rst model/README.rst tests/cases/README.rst; do python3 -m docutils --halt=warning $$page /dev/null || exit 1; done

test-model:
	python3 -m pytest -q model

test-engine: $(ENGINE_FILES)
	@echo "Building the transform engine's unit testbench"
	@mkdir -p $(ENGINE_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module fft_engine_tb -Mdir $(ENGINE_BENCH) -j 4 $(ENGINE_FILES) > $(ENGINE_BENCH)/build.log 2>&1 \
	  || (tail -20 $(ENGINE_BENCH)/build.log; exit 1)
	$(ENGINE_BENCH)/Vfft_engine_tb | tee $(ENGINE_BENCH)/run.log
	grep -qx "BENCH PASS" $(ENGINE_BENCH)/run.log && ! grep -q "BENCH FAIL" $(ENGINE_BENCH)/run.log

# The partition's reset testbench at its ports, in four states, at both
# engine sizes, and on a copy of the RTL whose guard result flag lost its
# reset, which the bench must fail
BRANCH_RESET = $(BUILD)/branch_reset
BRANCH_RESET_SIZES = 1 2

define branch_reset_run
mkdir -p $(2) && \
	  printf '%s\n' -GBFLY_COUNT=$(3) $(abspath tb/branch_reset_tb.sv) $(addprefix $(abspath $(1))/,$(RTL_dab_branch)) \
	    $(SIM_MODELS) > $(2)/files.f && \
	  echo "Reset testbench of dab_branch at BFLY_COUNT=$(3) from $(1)" && \
	  ( $(call four_state_sim,$(2)/files.f,branch_reset_tb,$(2)/run.log) || true ) && \
	  tail -12 $(2)/run.log
endef

.PHONY: test-branch-reset test-branch-reset-fault $(addprefix test-branch-reset-,$(BRANCH_RESET_SIZES))
test-branch-reset: $(addprefix test-branch-reset-,$(BRANCH_RESET_SIZES)) test-branch-reset-fault
check-faults: test-branch-reset-fault

$(addprefix test-branch-reset-,$(BRANCH_RESET_SIZES)): test-branch-reset-%:
	$(call branch_reset_run,.,$(BRANCH_RESET)/bfly$*,$*)
	tail -1 $(BRANCH_RESET)/bfly$*/run.log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(BRANCH_RESET)/bfly$*/run.log

test-branch-reset-fault:
	rm -rf $(BRANCH_RESET)/fault && mkdir -p $(BRANCH_RESET)/fault
	cp -r rtl $(BRANCH_RESET)/fault/rtl
	patch -d $(BRANCH_RESET)/fault -p1 < tests/faults/guard_done_reset.patch
	$(call branch_reset_run,$(BRANCH_RESET)/fault,$(BRANCH_RESET)/fault/bfly2,2)
	grep -qx "BENCH FAIL" $(BRANCH_RESET)/fault/bfly2/run.log
	grep -q "trial 5 cycle 1: cir_gi_done is 1, expected 0" $(BRANCH_RESET)/fault/bfly2/run.log
	@echo "The reset testbench failed on the guard result flag without reset, as it must"

test-bench: test-bench-dab_branch test-bench-dab_sync

.PHONY: test-bench-dab_branch test-bench-dab_sync
test-bench-dab_branch test-bench-dab_sync: test-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_$*

# Wall time of each bench run, one at a time on an idle machine, from the
# commands of each level's last whole sign-off run
.PHONY: bench-times
bench-times:
	for level in $(LEVELS); do \
	  python3 scripts/time_bench.py --level $$level --bench $(BUILD)/signoff/$$level/bench \
	    --csv $(BUILD)/signoff/bench_times_$$level.csv || exit 1; \
	done

# Layout pictures of both levels, for the documents, from the routed DEF
# where the level is routed and from the placed one before
PICTURE_LEFS_dab_branch = $(CHECK_LEFS)
PICTURE_LEFS_dab_sync = $(CHECK_LEFS) $(BRANCH_RESULTS)/dab_branch.lef
PICTURE_STAGE = $(if $(wildcard $(BUILD)/$(1)/gds.done),6_final,3_place)

.PHONY: pictures
pictures: doc/images/dab_branch.png doc/images/dab_sync.png doc/images/dab_sync_congestion.png

doc/images/%.png: $(BUILD)/%/checked.done flow/scripts/picture.tcl FORCE
	PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_DEF=$(BUILD)/$*/$(call RESULTS,$*)/$(call PICTURE_STAGE,$*).def \
	  PICTURE_OUT=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/scripts/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	test -s $@

# Global-route congestion map of the top, from its database after global
# routing, routed again in the picture's session with every track
CONGESTION = $(BUILD)/dab_sync/congestion

doc/images/dab_sync_congestion.png: $(BUILD)/dab_sync/grt.done flow/scripts/congestion_picture.tcl
	@mkdir -p $(CONGESTION)
	CHECK_DB=$(BUILD)/dab_sync/$(call RESULTS,dab_sync)/5_1_grt.odb CHECK_DEF_OUT=$(CONGESTION)/5_1_grt.def \
	  $(CHECK_TIMER) scripts/check_export_def.tcl > $(CONGESTION)/export.log 2>&1
	PICTURE_LEFS="$(PICTURE_LEFS_dab_sync)" PICTURE_DEF=$(CONGESTION)/5_1_grt.def PICTURE_MAP=$(CONGESTION)/congestion.csv \
	  PICTURE_OUT=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -threads 2 flow/scripts/congestion_picture.tcl > $(CONGESTION)/picture.log 2>&1
	test -s $@ && test -s $(CONGESTION)/congestion.csv

# Sign-off: every level to GDS and its views, the whole sign-off of the
# partition and of the top, the project's own checks on the layout and the
# hand-off. The partition's sign-off starts once its views are written. The
# top's sign-off counts each partition's power from the partition's run, so
# it follows that run, and the checks that read only the layout run beside
# both. Every part runs, and the target fails if any part fails.
SIGNOFF_JOBS = 4
LAYOUT_CHECKS = check-reset-x $(foreach level,$(LEVELS),check-scan-$(level) check-yield-$(level) check-insertion-$(level)) \
  $(ANTENNA_LEVELS) check-floorplan check-estimate-start check-cordic-stop

.PHONY: signoff signoff-parts signoff-dab_branch signoff-dab_sync signoff-after layout-checks
signoff:
	rm -f $(BUILD)/signoff/*.failed
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-parts || status=1; \
	for failed in $(BUILD)/signoff/*.failed; do test -e $$failed && { echo "Failed: $$(basename $$failed .failed)"; status=1; }; done; \
	exit $$status

signoff-parts: signoff-dab_branch signoff-dab_sync layout-checks signoff-after

layout-checks: views-dab_branch views-dab_sync
	$(MAKE) -k $(LAYOUT_CHECKS)

# A sign-off verdict other than PASS or OPEN is marked, so that the checks
# that read the run still go ahead
signoff-dab_branch: views-dab_branch
signoff-dab_sync: signoff-dab_branch views-dab_sync
signoff-dab_branch signoff-dab_sync: signoff-%:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$*.toml --out $(BUILD)/signoff/$* 2>&1 | tee $(BUILD)/signoff/$*.log || touch $(BUILD)/signoff/$*.failed

signoff-after: signoff-dab_branch signoff-dab_sync
	$(MAKE) -k check-flat-timing check-current-density handoff

# Feed points of the top's supplies, where the chip's TopMetal2 straps
# cross the block's TopMetal1 straps (integration notes, Power)
TOP_DEF = $(BUILD)/dab_sync/$(call RESULTS,dab_sync)/6_final.def

.PHONY: power-sources
power-sources: $(BUILD)/dab_sync/gds.done scripts/gen_power_sources.py
	python3 scripts/gen_power_sources.py --def $(TOP_DEF) --pitch 145.92 --first VDD 72.96 --first VSS 145.92 \
	  --height 2653.56 --out signoff/dab_sync.sources.toml

# Cell counts of both transform-engine sizes
.PHONY: cell-counts
cell-counts:
	for count in 1 2; do \
	  $(MAKE) --no-print-directory synth-dab_branch synth-dab_sync BFLY_COUNT=$$count BUILD=$(BUILD)/counts/bfly$$count; \
	done

.PHONY: clean
clean:
	rm -rf $(BUILD)/dab_branch $(BUILD)/dab_sync $(BUILD)/counts
