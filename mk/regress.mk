# Long regression

REGRESS = $(BUILD)/regress
REGRESS_JOBS = 4

# Testbench cases that sign-off's runs leave out, and the model's long runs,
# longest first. window_move is too long for the 40 s budget, the runs take
# gi_branch3 only at full scale (full_scale), full_scale_data clips all four
# branches through two data symbols, and clip_wrap clips every sample of
# every branch until each clip count has wrapped at 65,536 (3.8 million cycles).
REGRESS_BENCH_RUNS = window_move gi_branch3 clip_wrap
REGRESS_CASE_RUNS = full_scale_data
REGRESS_PULL_IN_RUNS = doppler gi150 plus60 minus90

# Cases of several frames, which the model writes into the build folder at
# run time because their samples take up to 20 MB each. Each runs under the
# test of its own name.
REGRESS_LONG_RUNS = two_path third_miss load_run_off load_soft load_mask_off load_mask_on
REGRESS_LONG_CASES = $(REGRESS)/long_cases

REGRESS_RUNS = $(REGRESS_LONG_RUNS) $(REGRESS_BENCH_RUNS) $(REGRESS_CASE_RUNS) window_move_vectors \
  $(addprefix pull_in_,$(REGRESS_PULL_IN_RUNS))

# Sources and first clock as sign-off reads them from design.json, with the
# kit's cell and SRAM models
REGRESS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
REGRESS_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
REGRESS_FILES = $(SIM_MODELS) $(REGRESS_RTL) tb/dab_sync_tb.sv

REGRESS_RUN = python3 -u scripts/regress.py run --log $(REGRESS)/$(1).log --result $(REGRESS)/$(1).result --name $(1)
REGRESS_MODEL = env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 -u

# Run every case to its end, then fail if any failed or did not run
.PHONY: regress
regress:
	@mkdir -p $(REGRESS)
	@rm -f $(REGRESS)/*.result $(REGRESS)/results.csv
	@echo "Long regression in $(REGRESS): $(REGRESS_RUNS)"
	status=0; \
	$(MAKE) --no-print-directory -k -j $(REGRESS_JOBS) $(addprefix regress-,$(REGRESS_RUNS)) || status=1; \
	python3 scripts/regress.py table --csv $(REGRESS)/results.csv $(foreach run,$(REGRESS_RUNS),$(REGRESS)/$(run).result) \
	  || status=1; \
	exit $$status

# Build the testbench with the options of sign-off's bench check. The kit's
# own cell models stand in for the clock gate and clock multiplexer cells.
# The C++ compile takes its job slots from the calling make.
REGRESS_BENCH = $(REGRESS)/bench

$(REGRESS_BENCH)/obj/bench: $(REGRESS_FILES) design.json mk/regress.mk
	@echo "Building the top testbench in $(REGRESS_BENCH)"
	@rm -rf $(REGRESS_BENCH) && mkdir -p $(REGRESS_BENCH)
	verilator --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench --top-module dab_sync_tb -o bench \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --Mdir $(REGRESS_BENCH)/obj \
	  -Itb -Irtl/common -Irtl/branch -Irtl/top $(REGRESS_FILES) \
	  > $(REGRESS_BENCH)/build.log 2>&1 || (tail -20 $(REGRESS_BENCH)/build.log; exit 1)
	$(MAKE) -s -C $(REGRESS_BENCH)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(REGRESS_BENCH)/compile.log 2>&1 || (tail -20 $(REGRESS_BENCH)/compile.log; exit 1)
	@echo "Top testbench built"

# Run one case from the repository root, with the seed and clock period of
# sign-off's runs. Line buffering lets its progress through the pipe.
.PHONY: $(addprefix regress-,$(REGRESS_BENCH_RUNS))
$(addprefix regress-,$(REGRESS_BENCH_RUNS)): regress-%: $(REGRESS_BENCH)/obj/bench
	$(call REGRESS_RUN,$*) --kind bench -- stdbuf -oL prlimit --stack=1000000000 --core=0 \
	  $(REGRESS_BENCH)/obj/bench +verilator+seed+1 +test=$* +period_ns=$(REGRESS_PERIOD_NS)

# Run a case that has no test of its own. The testbench runs any case named
# by +case under a test of its case-only list, so each of these cases takes
# freq_offset's test with its own vectors.
REGRESS_CASE_TEST = freq_offset

.PHONY: $(addprefix regress-,$(REGRESS_CASE_RUNS))
$(addprefix regress-,$(REGRESS_CASE_RUNS)): regress-%: $(REGRESS_BENCH)/obj/bench
	$(call REGRESS_RUN,$*) --kind bench -- stdbuf -oL prlimit --stack=1000000000 --core=0 \
	  $(REGRESS_BENCH)/obj/bench +verilator+seed+1 +test=$(REGRESS_CASE_TEST) +case=$* +period_ns=$(REGRESS_PERIOD_NS)

# Write a long case with the model, one thread. hard.hex is its last file.
REGRESS_MODEL_FILES = $(addprefix model/,fixed_point.py prs_reference.py receiver.py transmitter.py gen_cases.py \
  gen_long_cases.py)

.PRECIOUS: $(REGRESS_LONG_CASES)/%/hard.hex
$(REGRESS_LONG_CASES)/%/hard.hex: $(REGRESS_MODEL_FILES)
	@mkdir -p $(REGRESS_LONG_CASES)
	$(REGRESS_MODEL) model/gen_long_cases.py $* --out $(REGRESS_LONG_CASES)

.PHONY: $(addprefix regress-,$(REGRESS_LONG_RUNS))
$(addprefix regress-,$(REGRESS_LONG_RUNS)): regress-%: $(REGRESS_BENCH)/obj/bench $(REGRESS_LONG_CASES)/%/hard.hex
	$(call REGRESS_RUN,$*) --kind bench -- stdbuf -oL prlimit --stack=1000000000 --core=0 \
	  $(REGRESS_BENCH)/obj/bench +verilator+seed+1 +test=$* +case_dir=$(REGRESS_LONG_CASES)/$* \
	  +period_ns=$(REGRESS_PERIOD_NS)

# Regenerate window_move with the model, one thread, and compare it with
# the committed case, which the model's own tests leave out for its length
.PHONY: regress-window_move_vectors
regress-window_move_vectors:
	$(call REGRESS_RUN,window_move_vectors) --kind model -- \
	  $(REGRESS_MODEL) scripts/compare_case.py window_move --out $(REGRESS)/cases

# Frequency pull-in of the model over several frames, one thread each
.PHONY: $(addprefix regress-pull_in_,$(REGRESS_PULL_IN_RUNS))
$(addprefix regress-pull_in_,$(REGRESS_PULL_IN_RUNS)): regress-pull_in_%:
	$(call REGRESS_RUN,pull_in_$*) --kind model -- \
	  $(REGRESS_MODEL) model/pull_in.py $*
