# Project's own checks

include tools/checks.mk

CHECKS = $(BUILD)/checks$(if $(filter-out base,$(TOP_VARIANT)),_$(TOP_VARIANT))
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MEMORY_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MEMORY_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS_dab_branch = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACROS_dab_sync = RM_IHPSG13_1P_512x32_c2_bm_bist
SIM_MODELS = $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
  $(MEMORY_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS_dab_branch) $(MACROS_dab_sync),$(MEMORY_MODELS)/$(macro).v)
LEFS_dab_branch = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS_dab_branch),$(MEMORY_VIEWS)/lef/$(macro).lef)
LEFS_dab_sync = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS_dab_sync),$(MEMORY_VIEWS)/lef/$(macro).lef) $(BRANCH_RESULTS)/dab_branch.lef
SLOW_dab_branch = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS_dab_branch),$(MEMORY_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
SLOW_dab_sync = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS_dab_sync),$(MEMORY_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(BRANCH_RESULTS)/dab_branch_slow.lib
LEVEL_RESULTS = $(call FINAL_RESULTS,$(1))

.PHONY: checks check-faults
checks: check-reset-x $(foreach level,$(LEVELS),check-scan-$(level) check-yield-$(level) check-insertion-$(level)) \
  check-flat-timing check-current-density $(addprefix check-antenna-,$(LEVELS)) check-estimate-start check-cordic-stop
check-faults: check-floorplan-fault check-reset-x-fault check-estimate-start-fault check-cordic-stop-fault check-scan-fault check-yield-fault check-insertion-fault check-flat-timing-fault \
  check-current-density-fault check-antenna-fault check-handoff-fault check-handoff-sdc-fault check-abstract-fault \
  check-plain-gds-fault

# Four-state reset simulation of the top
RESET_X_SOURCES = $(DESIGN_RTL)

define reset_x_run
mkdir -p $(2) && \
	  printf '%s\n' $(abspath tb/reset_xcheck_tb.sv) $(addprefix $(abspath $(1))/,$(RESET_X_SOURCES)) $(SIM_MODELS) > $(2)/files.f && \
	  echo "Four-state reset simulation of dab_sync from $(1)" && \
	  ( $(call four_state_sim,$(2)/files.f,reset_xcheck_tb,$(2)/run.log) || true ) && \
	  cat $(2)/run.log
endef

.PHONY: check-reset-x check-reset-x-fault
check-reset-x:
	$(call reset_x_run,.,$(CHECKS)/reset_x)
	grep -qx "RESET X PASS" $(CHECKS)/reset_x/run.log

# Leave the output FIFO's count without reset in a copy of the register
# transfer level, which must leave sb_valid unknown
check-reset-x-fault:
	rm -rf $(CHECKS)/reset_x_fault && mkdir -p $(CHECKS)/reset_x_fault
	cp -r rtl $(CHECKS)/reset_x_fault/rtl
	patch -d $(CHECKS)/reset_x_fault -p1 < tests/faults/reset_x_fifo_count.patch
	$(call reset_x_run,$(CHECKS)/reset_x_fault,$(CHECKS)/reset_x_fault/sim)
	grep -qx "RESET X FAIL" $(CHECKS)/reset_x_fault/sim/run.log
	@echo "The reset check failed on the FIFO count without reset, as it must"

# Estimate sequencer of the frequency loop after the loop starts running,
# proved on the alignment block with all its inputs free. The prover can't
# read the RTL's simulation assertions, so they are left out of its copy.
ESTIMATE_START_SOURCES = alignment timebase frame_control shared_peak freq_loop cordic

define formal_sources
rm -rf $(2) && mkdir -p $(2)/src && \
	  for source in $(ESTIMATE_START_SOURCES); do \
	    sed -E '/^\s*[a-z_]+ : assert property/,/\);\s*$$/d' $(1)/rtl/top/$$source.sv > $(2)/src/$$source.sv || exit 1; \
	  done
endef

define estimate_start_run
$(call formal_sources,$(1),$(2)) && \
	  cp tests/formal/estimate_after_start.sv $(2)/src && cp tests/formal/estimate_after_start.sby $(2) && \
	  echo "Proving the estimate sequencer idle after the loop starts, from $(1) ($(3))" && \
	  ( cd $(2) && sby -f estimate_after_start.sby $(3) > sby.log 2>&1 || true ) && \
	  grep -h "summary\|DONE" $(2)/sby.log
endef

.PHONY: check-estimate-start check-estimate-start-fault
check-estimate-start:
	$(call estimate_start_run,.,$(CHECKS)/estimate_start,prove cover)
	grep -q "^PASS" $(CHECKS)/estimate_start/estimate_after_start_prove/status
	grep -q "^PASS" $(CHECKS)/estimate_start/estimate_after_start_cover/status

# Open the PRS window at the null end in a copy of the frame control, which
# lets an estimate start while the loop has just begun
check-estimate-start-fault:
	rm -rf $(CHECKS)/estimate_start_fault && mkdir -p $(CHECKS)/estimate_start_fault
	cp -r rtl $(CHECKS)/estimate_start_fault/rtl
	patch -d $(CHECKS)/estimate_start_fault -p1 < tests/faults/window_at_detect.patch
	$(call estimate_start_run,$(CHECKS)/estimate_start_fault,$(CHECKS)/estimate_start_fault/proof,prove)
	grep -q "^FAIL" $(CHECKS)/estimate_start_fault/proof/estimate_after_start_prove/status
	@echo "The estimate check failed on the early PRS window, as it must"

# A CORDIC put into its scaling step on a stop, instead of idle, against the
# frequency loop as it is. With the sequencer idle for 20 cycles after a
# start, as check-estimate-start proves, the two loops' outputs must be equal
# in every cycle. The fault check drops that idle time, which must let the
# outputs part.
define cordic_stop_run
$(call formal_sources,.,$(1)) && \
	  sed -e 's/^module cordic (/module cordic_scale_on_stop (/' -e '/if (flush) begin/{n;s/step <= IDLE;/step <= SCALE;/}' \
	    $(1)/src/cordic.sv > $(1)/src/cordic_scale_on_stop.sv && \
	  sed -e 's/^module freq_loop (/module freq_loop_scale_on_stop (/' -e 's/^  cordic u_cordic (/  cordic_scale_on_stop u_cordic (/' \
	    $(1)/src/freq_loop.sv > $(1)/src/freq_loop_scale_on_stop.sv && \
	  test $$(grep -c "step <= SCALE;" $(1)/src/cordic_scale_on_stop.sv) -eq 2 && \
	  grep -q "cordic_scale_on_stop u_cordic" $(1)/src/freq_loop_scale_on_stop.sv && \
	  cp tests/formal/cordic_stop_pair.sv $(1)/src && cp tests/formal/cordic_stop_pair.sby $(1) && \
	  echo "Comparing the frequency loop with the CORDIC stop fault ($(2))" && \
	  ( cd $(1) && sby -f cordic_stop_pair.sby $(2) > sby.log 2>&1 || true ) && \
	  grep -h "summary\|DONE" $(1)/sby.log
endef

.PHONY: check-cordic-stop check-cordic-stop-fault
check-cordic-stop:
	$(call cordic_stop_run,$(CHECKS)/cordic_stop,prove)
	grep -q "^PASS" $(CHECKS)/cordic_stop/cordic_stop_pair_prove/status

check-cordic-stop-fault:
	$(call cordic_stop_run,$(CHECKS)/cordic_stop_fault,fault)
	grep -q "^FAIL" $(CHECKS)/cordic_stop_fault/cordic_stop_pair_fault/status
	@echo "The CORDIC stop comparison failed without the idle time, as it must"

# Scan shift simulation through every chain of the latest DEF of a level,
# the routed one once it exists. The top's chains run through the
# partition's netlist.
SCAN_DEF = $(firstword $(wildcard $(addprefix $(call LEVEL_RESULTS,$(1))/,6_final.def 3_place.def)))

define scan_run
mkdir -p $(2) && \
	  CHECK_LEFS="$(LEFS_$(1))" CHECK_DEF=$(3) CHECK_NETLIST=$(2)/$(1).v \
	    openroad -exit -no_init -threads 2 scripts/check_scan_netlist.tcl > $(2)/netlist.log 2>&1 && \
	  tail -1 $(2)/netlist.log && \
	  python3 scripts/check_scan.py --prepare --level $(1) --chains $(call LEVEL_RESULTS,$(1))/scan_chains.txt \
	    --netlist $(2)/$(1).v --out $(2) $(if $(filter dab_sync,$(1)),--partition-chains $(BRANCH_RESULTS)/scan_chains.txt) && \
	  printf '%s\n' $(2)/scan_shift_tb.sv $(2)/$(1).v $(if $(filter dab_sync,$(1)),$(CHECKS)/scan_dab_branch/dab_branch.v) \
	    $(SIM_MODELS) > $(2)/files.f && \
	  ( $(call four_state_sim,$(2)/files.f,scan_shift_tb,$(2)/sim.log) || true ) && \
	  python3 scripts/check_scan.py --level $(1) --expected $(2)/expected.txt --log $(2)/sim.log | tee $(2)/scan.rpt
endef

.PHONY: check-scan-dab_branch check-scan-dab_sync check-scan-fault
check-scan-dab_branch:
	$(call scan_run,dab_branch,$(CHECKS)/scan_dab_branch,$(call SCAN_DEF,dab_branch))

check-scan-dab_sync: check-scan-dab_branch
	$(call scan_run,dab_sync,$(CHECKS)/scan_dab_sync,$(call SCAN_DEF,dab_sync))

# Take one flop out of chain 1 of the partition in a copy of its DEF, which
# leaves that chain one shift short of its list
check-scan-fault:
	@mkdir -p $(CHECKS)/scan_fault
	CHECK_LEFS="$(LEFS_dab_branch)" CHECK_DEF=$(call SCAN_DEF,dab_branch) CHECK_CHAINS=$(BRANCH_RESULTS)/scan_chains.txt \
	  CHECK_DEF_OUT=$(CHECKS)/scan_fault/3_place.def openroad -exit -no_init tests/faults/scan_skip_flop.tcl \
	  > $(CHECKS)/scan_fault/fault.log 2>&1 || (tail -5 $(CHECKS)/scan_fault/fault.log; exit 1)
	@tail -1 $(CHECKS)/scan_fault/fault.log
	! ( $(call scan_run,dab_branch,$(CHECKS)/scan_fault,$(CHECKS)/scan_fault/3_place.def) )
	grep -q "^FAIL  chain 1:" $(CHECKS)/scan_fault/scan.rpt
	@echo "The scan check failed on the shortened chain, as it must"

# Yield rules on the latest DEF or database of a level, the placed DEF until
# the level is routed. A database is written out as DEF first.
YIELD_SOURCE = $(firstword $(YIELD_SOURCE_$(1)) $(wildcard $(addprefix $(call LEVEL_RESULTS,$(1))/,6_final.def 6_1_fill.odb 5_route.odb 3_place.def)))
YIELD_DEF = $(if $(filter %.odb,$(call YIELD_SOURCE,$(1))),$(CHECKS)/yield_$(1)/$(basename $(notdir $(call YIELD_SOURCE,$(1)))).def,$(call YIELD_SOURCE,$(1)))
RESERVED_TRACK = $(shell sed -n 's/^export RESERVED_TRACK_OFFSET *= *//p' flow/dab_sync/config.mk)

define yield_run
mkdir -p $(CHECKS)/yield_$(1) && \
	  $(if $(filter %.odb,$(call YIELD_SOURCE,$(1))),CHECK_DB=$(call YIELD_SOURCE,$(1)) CHECK_DEF_OUT=$(call YIELD_DEF,$(1)) \
	    $(CHECK_TIMER) scripts/check_export_def.tcl > $(CHECKS)/yield_$(1)/export.log 2>&1 &&) \
	  python3 scripts/check_yield.py --level $(1) --def $(2) --lef $(LEFS_$(1)) --track-offset $(RESERVED_TRACK) \
	    | tee $(CHECKS)/yield_$(1)/yield.rpt
endef

.PHONY: check-yield-dab_branch check-yield-dab_sync check-yield-fault check-handoff-fault check-handoff-sdc-fault
check-yield-dab_branch check-yield-dab_sync: check-yield-%:
	$(call yield_run,$*,$(call YIELD_DEF,$*))

# Plant one fault for each rule: a flop pushed against its neighbour and a
# clock trunk moved to Metal3 in the partition, and a Metal5 wire on a
# reserved track at the top
check-yield-fault:
	@mkdir -p $(CHECKS)/yield_fault
	python3 tests/faults/yield_faults.py --out $(CHECKS)/yield_fault --lef $(LEFS_dab_branch) \
	  --placed $(call LEVEL_RESULTS,dab_branch)/3_place.def --routed $(call YIELD_DEF,dab_branch) --top $(call YIELD_DEF,dab_sync) \
	  --track-offset $(RESERVED_TRACK)
	! python3 scripts/check_yield.py --level dab_branch --def $(CHECKS)/yield_fault/padding.def --lef $(LEFS_dab_branch) \
	  --rules padding | tee $(CHECKS)/yield_fault/padding.rpt
	! python3 scripts/check_yield.py --level dab_branch --def $(CHECKS)/yield_fault/clock.def --lef $(LEFS_dab_branch) \
	  --rules clock --reports $(CHECKS)/yield_fault | tee $(CHECKS)/yield_fault/clock.rpt
	grep -q "^      clk: " $(CHECKS)/yield_fault/clock.rpt
	grep -qx "Failing         1" $(CHECKS)/yield_fault/dab_branch.yield_clock_layers.rpt
	grep -qx "Result          FAIL" $(CHECKS)/yield_fault/dab_branch.yield_clock_layers.rpt
	! python3 scripts/check_yield.py --level dab_sync --def $(CHECKS)/yield_fault/tracks.def --lef $(LEFS_dab_sync) \
	  --rules tracks --track-offset $(RESERVED_TRACK) | tee $(CHECKS)/yield_fault/tracks.rpt
	@echo "The yield checks failed on each planted fault, as they must"

# Clock insertion delay at the slow corner on a database with the clock tree
INSERTION_LIMIT_dab_branch = 2.2
INSERTION_LIMIT_dab_sync = 5.1
INSERTION_CLOCKS_dab_branch = clk_core
INSERTION_CLOCKS_dab_sync = clk_core clk_axi
INSERTION_STAGE = 4_cts
INSERTION_TREE_FANOUT = 64
PARTITION_CLOCK_LIMIT = 2.9
PARTITION_INSERTION = $(shell awk 'NR > 1 && $$3 > worst { worst = $$3 } END { if (NR > 1) print worst }' $(CHECKS)/insertion_dab_branch/arrivals.txt 2>/dev/null)

define insertion_run
mkdir -p $(3) && \
	  ( CHECK_LEVEL=$(1) CHECK_LIMIT=$(INSERTION_LIMIT_$(1)) CHECK_CLOCKS="$(INSERTION_CLOCKS_$(1))" CHECK_DB=$(2) \
	    CHECK_LIBERTY="$(SLOW_$(1))" CHECK_LEFS="$(LEFS_$(1))" CHECK_SDC=$(SDC_$(1)) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
	    CHECK_TREE_FANOUT=$(INSERTION_TREE_FANOUT) CHECK_REPORT=$(3)/arrivals.txt \
	    $(if $(filter dab_sync,$(1)),CHECK_PARTITION_LIMIT=$(PARTITION_CLOCK_LIMIT) CHECK_PARTITION_DELAY=$(PARTITION_INSERTION)) \
	    $(CHECK_TIMER) scripts/check_insertion.tcl > $(3)/insertion.log 2>&1 || true ) && \
	  grep -E "^(ok|FAIL|      |Measuring|INSERTION)" $(3)/insertion.log && \
	  grep -q "^INSERTION PASS" $(3)/insertion.log
endef

.PHONY: check-insertion-dab_branch check-insertion-dab_sync check-insertion-fault
check-insertion-dab_branch:
	$(call insertion_run,dab_branch,$(call LEVEL_RESULTS,dab_branch)/$(INSERTION_STAGE).odb,$(CHECKS)/insertion_dab_branch)

check-insertion-dab_sync: check-insertion-dab_branch
	$(call insertion_run,dab_sync,$(call LEVEL_RESULTS,dab_sync)/$(INSERTION_STAGE).odb,$(CHECKS)/insertion_dab_sync)

# Put a chain of delay cells at the root of the partition's tree in a copy of
# its database, which must push the insertion delay over the limit
check-insertion-fault:
	@mkdir -p $(CHECKS)/insertion_fault
	CHECK_DB=$(call LEVEL_RESULTS,dab_branch)/$(INSERTION_STAGE).odb CHECK_DB_OUT=$(CHECKS)/insertion_fault/slow_root.odb \
	  $(CHECK_TIMER) tests/faults/insertion_slow_root.tcl > $(CHECKS)/insertion_fault/fault.log 2>&1 \
	  || (tail -5 $(CHECKS)/insertion_fault/fault.log; exit 1)
	@tail -1 $(CHECKS)/insertion_fault/fault.log
	! ( $(call insertion_run,dab_branch,$(CHECKS)/insertion_fault/slow_root.odb,$(CHECKS)/insertion_fault) )
	grep -q "^FAIL  clk_core at" $(CHECKS)/insertion_fault/insertion.log
	@echo "The insertion check failed on the slowed root, as it must"

# Empty the channel between the two east banks in a copy of the placed top,
# which must fail the floorplan check's plain-channel rule
PLAIN_CHANNEL = $(shell awk '/^export BANK_EAST_X/ { x = $$4 } /^export BANK_WIDTH/ { w = $$4 } /^export BANK_CHANNEL/ { c = $$4 } END { print x + w, x + w + c }' flow/dab_sync/config.mk)

.PHONY: check-floorplan-fault
check-floorplan-fault: $(BUILD)/dab_sync/checked.done
	@mkdir -p $(CHECKS)/floorplan_fault
	python3 tests/faults/plain_channel.py --def $(call LEVEL_RESULTS,dab_sync)/3_place.def \
	  --out $(CHECKS)/floorplan_fault/3_place.def --from-x $(word 1,$(PLAIN_CHANNEL)) --to-x $(word 2,$(PLAIN_CHANNEL))
	! python3 scripts/check_floorplan.py --level dab_sync --def $(CHECKS)/floorplan_fault/3_place.def \
	  --netlist $(call NETLIST,dab_sync) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(CHECK_LEFS) $(BRANCH_RESULTS)/dab_branch.lef --chains $(call LEVEL_RESULTS,dab_sync)/scan_chains.txt \
	  --partition-chains $(BRANCH_RESULTS)/scan_chains.txt | tee $(CHECKS)/floorplan_fault/floorplan.rpt
	grep -q "^FAIL  dab_sync: no plain channel wider than 40 um" $(CHECKS)/floorplan_fault/floorplan.rpt
	@echo "The floorplan check failed on the empty channel, as it must"

# Raise the clk_axi latency of a copy of the top's slow timing view by 2%.
# The read-back of the unchanged view must pass that clock's line and the
# copy must fail it, whatever the other lines give.
check-handoff-fault:
	@mkdir -p $(CHECKS)/handoff_fault
	python3 tests/faults/liberty_latency.py --liberty $(HANDOFF)/dab_sync/dab_sync_slow.lib --pin clk_axi --scale 1.02 \
	  --out $(CHECKS)/handoff_fault/dab_sync_slow.lib
	( $(call handoff_readback,dab_sync,slow_1p08V_125C,$(HANDOFF)/dab_sync/dab_sync_slow.lib,$(CHECKS)/handoff_fault/view) ) || true
	grep -q "^ok    clk_axi max latency" $(CHECKS)/handoff_fault/view/readback.log
	! ( $(call handoff_readback,dab_sync,slow_1p08V_125C,$(CHECKS)/handoff_fault/dab_sync_slow.lib,$(CHECKS)/handoff_fault/copy) )
	grep -q "^FAIL  clk_axi max latency" $(CHECKS)/handoff_fault/copy/readback.log
	grep -qx "HANDOFF FAIL: dab_sync at slow_1p08V_125C, [0-9]* checks failed" $(CHECKS)/handoff_fault/copy/readback.log
	@echo "The read-back failed on the raised clk_axi latency, as it must"

# Lower the hold budget of one input by 0.1 ns in a copy of the partition's
# functional hand-off SDC. The unchanged SDC must match the project's hold
# slack at the slow corner, where that input's path is the worst, and the
# copy must miss it.
SDC_FAULT_PORT = ctl_freq[17]
SDC_FAULT = $(CHECKS)/handoff_sdc_fault

check-handoff-sdc-fault:
	@mkdir -p $(SDC_FAULT)
	python3 tests/faults/sdc_budget.py --sdc $(call HANDOFF_SDC,dab_branch,func) --port '$(SDC_FAULT_PORT)' --side min --shift -0.1 \
	  --out $(SDC_FAULT)/dab_branch.func.sdc
	( $(call handoff_sdc_readback,dab_branch,func,slow_1p08V_125C,$(call HANDOFF_SDC,dab_branch,func),$(SDC_FAULT)/view) ) || true
	grep -q "^ok    worst hold slack" $(SDC_FAULT)/view/readback.log
	! ( $(call handoff_sdc_readback,dab_branch,func,slow_1p08V_125C,$(SDC_FAULT)/dab_branch.func.sdc,$(SDC_FAULT)/copy) )
	grep -q "^FAIL  worst hold slack" $(SDC_FAULT)/copy/readback.log
	grep -qx "SDC READBACK FAIL: dab_branch in func at slow_1p08V_125C, 1 checks failed" $(SDC_FAULT)/copy/readback.log
	@echo "The SDC read-back failed on the lowered hold budget, as it must"

# Cut the partition's hand-off GDS short of its end, and give its first
# record a wrong length: the copy without time stamps must stop on both
PLAIN_GDS_FAULT = $(CHECKS)/plain_gds_fault

.PHONY: check-plain-gds-fault
check-plain-gds-fault:
	@mkdir -p $(PLAIN_GDS_FAULT)
	head -c 1000000 $(HANDOFF)/dab_branch/dab_branch.gds > $(PLAIN_GDS_FAULT)/cut.gds
	! python3 scripts/write_plain_gds.py --gds $(PLAIN_GDS_FAULT)/cut.gds --out $(PLAIN_GDS_FAULT)/cut_plain.gds \
	  | tee $(PLAIN_GDS_FAULT)/cut.rpt
	grep -q "^FAIL .* does not fit the stream\|^FAIL .* record header cut\|^FAIL .* no ENDLIB" $(PLAIN_GDS_FAULT)/cut.rpt
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[0:2] = b'\xff\xff'; open(sys.argv[2], 'wb').write(data)" \
	  $(HANDOFF)/dab_branch/dab_branch.gds $(PLAIN_GDS_FAULT)/long.gds
	! python3 scripts/write_plain_gds.py --gds $(PLAIN_GDS_FAULT)/long.gds --out $(PLAIN_GDS_FAULT)/long_plain.gds \
	  | tee $(PLAIN_GDS_FAULT)/long.rpt
	grep -q "^FAIL .* does not fit the stream" $(PLAIN_GDS_FAULT)/long.rpt
	@echo "The GDS copy stopped on the cut stream and on the wrong record length, as it must"
