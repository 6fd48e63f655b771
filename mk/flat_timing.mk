# Flat timing of the top with its partitions

FLAT_TOP_DIR = $(call SIGNOFF_RUN,dab_sync)
FLAT_BRANCH_DIR = $(call SIGNOFF_RUN,dab_branch)
FLAT_INSTANCES = u_branch0 u_branch1 u_branch2 u_branch3
FLAT_INSERTION_LIMIT = $(INSERTION_LIMIT_dab_sync)
FLAT_ANNOTATED_SHARE = 99.5
FLAT_PATH_COUNT = 5
FLAT_MODES = func shift
FLAT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS)))
FLAT_MACROS = $(sort $(MACROS_dab_branch) $(MACROS_dab_sync))

# The kit gives the SRAMs' fast view at -55 C only, against -40 C for the
# standard cells
LIBERTY_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(FLAT_MACROS),$(MEMORY_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
LIBERTY_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(FLAT_MACROS),$(MEMORY_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
LIBERTY_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(FLAT_MACROS),$(MEMORY_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)

# Each mode's constraints and the clocks whose insertion is summarized
FLAT_SDC_func = constraints/dab_sync.func.sdc
FLAT_SDC_shift = constraints/dab_sync.shift.sdc
FLAT_CLOCKS_func = clk_core clk_axi
FLAT_CLOCKS_shift = scan_clk

# Setup and hold are judged at every corner of both modes. The insertion
# limit holds for the functional clocks at the slow corner.
FLAT_JUDGE = setup hold
FLAT_LIMIT_func-slow_1p08V_125C = $(FLAT_INSERTION_LIMIT)

# Arguments: mode-corner, top sign-off folder, partition netlist, partition
# sign-off folder, output folder
flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))
define flat_timing_run
mkdir -p $(5) && \
	  ( CHECK_MODE=$(call flat_mode,$(1)) CHECK_CORNER=$(call flat_corner,$(1)) \
	    CHECK_LIBERTY="$(LIBERTY_$(call flat_corner,$(1)))" CHECK_TOP_NETLIST=$(2)/layout/final.v \
	    CHECK_BRANCH_NETLIST=$(3) CHECK_TOP_SPEF=$(2)/parasitics/$(call flat_corner,$(1)).spef \
	    CHECK_BRANCH_SPEF=$(4)/parasitics/$(call flat_corner,$(1)).spef \
	    CHECK_INSTANCES="$(FLAT_INSTANCES)" CHECK_SDC=$(FLAT_SDC_$(call flat_mode,$(1))) \
	    CHECK_CLOCKS="$(FLAT_CLOCKS_$(call flat_mode,$(1)))" \
	    CHECK_JUDGE="$(FLAT_JUDGE)" CHECK_INSERTION_LIMIT="$(FLAT_LIMIT_$(1))" \
	    CHECK_ANNOTATED_SHARE=$(FLAT_ANNOTATED_SHARE) CHECK_PATH_COUNT=$(FLAT_PATH_COUNT) CHECK_OUT=$(5) \
	    $(CHECK_TIMER) scripts/check_flat_timing.tcl > $(5)/flat_timing.log 2>&1 || true ) && \
	  { grep -E "^(ok|FAIL|      |Flat timing|FLAT TIMING)" $(5)/flat_timing.log || tail -5 $(5)/flat_timing.log; } && \
	  grep -qx "FLAT TIMING PASS" $(5)/flat_timing.log
endef

.PHONY: check-flat-timing check-flat-timing-fault $(addprefix check-flat-timing-,$(FLAT_RUNS))
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	$(call flat_timing_run,$*,$(FLAT_TOP_DIR),$(FLAT_BRANCH_DIR)/layout/final.v,$(FLAT_BRANCH_DIR),$(CHECKS)/flat_timing/$*)

# Put four delay cells ahead of the output buffer of one partition pin in a
# copy of the partition's netlist, read with the unchanged parasitics. The
# cells still fit the pin's output budget, so the partition's own timing
# stays met and only the flat view shows the fault.
FLAT_FAULT_PORT = cir_peak_pwr[2]

check-flat-timing-fault:
	@mkdir -p $(CHECKS)/flat_timing_fault
	python3 tests/faults/flat_slow_partition_pin.py --netlist $(FLAT_BRANCH_DIR)/layout/final.v \
	  --out $(CHECKS)/flat_timing_fault/dab_branch.v --port '$(FLAT_FAULT_PORT)' --count 4
	! ( $(call flat_timing_run,func-slow_1p08V_125C,$(FLAT_TOP_DIR),$(CHECKS)/flat_timing_fault/dab_branch.v,$(FLAT_BRANCH_DIR),$(CHECKS)/flat_timing_fault) )
	grep -q "^FLAT TIMING FAIL: worst setup slack -" $(CHECKS)/flat_timing_fault/flat_timing.log
	grep -A2 "Worst setup paths" $(CHECKS)/flat_timing_fault/flat_timing.log | grep -q "(u_branch[0-3]) -> .* (top)$$"
	@echo "The flat timing check failed on the delayed partition pin, as it must"
