# Hand-off records and read-back

HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_NAME_slow_1p08V_125C = slow
VIEW_NAME_typ_1p20V_25C = typ
VIEW_NAME_fast_1p32V_m40C = fast
ROUTED_DEF = $(call LEVEL_RESULTS,$(1))/6_final.def
PIN_ORDER = $(HANDOFF)/dab_sync/dab_sync.pins.csv
INSERTION_TABLE = $(HANDOFF)/insertion.csv
HANDOFF_TOLERANCE = 1.0

# Clock pin and clock of each level's timing view
HANDOFF_CLOCK_PINS_dab_branch = clk clk_core
HANDOFF_CLOCK_PINS_dab_sync = clk_core clk_core clk_axi clk_axi
HANDOFF_CLOCKS_dab_branch = clk_core
HANDOFF_CLOCKS_dab_sync = clk_core clk_axi

.PHONY: handoff-pins handoff-yield handoff-insertion handoff-manifest handoff-readback

# Pin order of the routed top, and its table in the integration notes
handoff-pins: handoff-views
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/write_pin_order.py --def $(call ROUTED_DEF,dab_sync) --csv $(PIN_ORDER) --rst $(HANDOFF_WORK)/pin_order.rst
	@cmp -s $(HANDOFF_WORK)/pin_order.rst doc/pin_order.rst \
	  || { echo "FAIL  doc/pin_order.rst differs from the routed top: run make doc/pin_order.rst"; exit 1; }
	@echo "ok    doc/pin_order.rst matches the routed top"

doc/pin_order.rst: FORCE
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/write_pin_order.py --def $(call ROUTED_DEF,dab_sync) --csv $(HANDOFF_WORK)/pins.csv --rst $@

# One report for each yield rule on each routed level
handoff-yield: handoff-views
	status=0; $(foreach level,$(LEVELS),python3 scripts/check_yield.py --level $(level) --def $(call ROUTED_DEF,$(level)) \
	  --lef $(LEFS_$(level)) --track-offset $(RESERVED_TRACK) --reports $(HANDOFF)/$(level) || status=1; ) exit $$status

# Flat clock insertion of each level at each corner from its sign-off run,
# timed as the views are written: an ideal edge at the pins and no derate
define insertion_table_run
mkdir -p $(HANDOFF_WORK) && \
	  grep -v '^ *set_driving_cell' $(SDC_$(1)) > $(HANDOFF_WORK)/$(1).func.sdc && \
	  ( CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY="$(LIBERTY_$(2))" \
	    CHECK_NETLISTS="$(if $(filter dab_sync,$(1)),$(call SIGNOFF_RUN,dab_branch)/layout/final.v) $(call SIGNOFF_RUN,$(1))/layout/final.v" \
	    CHECK_SPEF=$(call SIGNOFF_RUN,$(1))/parasitics/$(2).spef \
	    $(if $(filter dab_sync,$(1)),CHECK_INSTANCES="$(FLAT_INSTANCES)" CHECK_PARTITION_SPEF=$(call SIGNOFF_RUN,dab_branch)/parasitics/$(2).spef) \
	    CHECK_SDC=$(HANDOFF_WORK)/$(1).func.sdc CHECK_CLOCKS="$(HANDOFF_CLOCKS_$(1))" CHECK_OUT=$(HANDOFF_WORK)/insertion_$(1)_$(2).csv \
	    $(CHECK_TIMER) scripts/write_insertion.tcl > $(HANDOFF_WORK)/insertion_$(1)_$(2).log 2>&1 || true ) && \
	  grep -E "^(FAIL|      |Clock insertion|INSERTION TABLE)" $(HANDOFF_WORK)/insertion_$(1)_$(2).log && \
	  grep -q "^INSERTION TABLE DONE" $(HANDOFF_WORK)/insertion_$(1)_$(2).log
endef

handoff-insertion: handoff-views
	@$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call insertion_table_run,$(level),$(corner)) && )) true
	echo "level,corner,clock,clock_pins,min_ns,max_ns,mean_ns" > $(INSERTION_TABLE)
	cat $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/insertion_$(level)_$(corner).csv)) \
	  >> $(INSERTION_TABLE)
	cat $(INSERTION_TABLE)

# Hand-off SDC of each level and mode, written by the timer from the
# project's constraints on the routed layout with every corner's parasitics,
# so that each port budget names its reference register and needs no
# procedure of the project
HANDOFF_MODES = func shift
HANDOFF_SDC = $(HANDOFF)/$(1)/$(1).$(2).sdc
HANDOFF_LEFS = $(CHECK_LEFS) $(if $(filter dab_sync,$(1)),$(HANDOFF)/dab_branch/dab_branch.lef)
HANDOFF_LIBERTY = $(LIBERTY_$(2)) $(if $(filter dab_sync,$(1)),$(HANDOFF)/dab_branch/dab_branch_$(VIEW_NAME_$(2)).lib)
HANDOFF_SDC_RUNS = $(foreach level,$(LEVELS),$(addprefix $(level)-,$(HANDOFF_MODES)))
handoff_sdc_level = $(firstword $(subst -, ,$(1)))
handoff_sdc_mode = $(word 2,$(subst -, ,$(1)))
handoff_sdc_corner = $(word 3,$(subst -, ,$(1)))

.PHONY: handoff-sdc $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))

$(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS)): handoff-sdc-%: handoff-views
	@mkdir -p $(HANDOFF_WORK)
	( WRITE_LEVEL=$(call handoff_sdc_level,$*) WRITE_SDC=constraints/$(call handoff_sdc_level,$*).$(call handoff_sdc_mode,$*).sdc \
	  WRITE_CORNERS="$(HANDOFF_CORNERS)" WRITE_LEFS="$(call HANDOFF_LEFS,$(call handoff_sdc_level,$*))" \
	  WRITE_DEF=$(call ROUTED_DEF,$(call handoff_sdc_level,$*)) \
	  $(foreach corner,$(HANDOFF_CORNERS),WRITE_LIBERTY_$(corner)="$(call HANDOFF_LIBERTY,$(call handoff_sdc_level,$*),$(corner))" \
	    WRITE_SPEF_$(corner)=$(HANDOFF)/$(call handoff_sdc_level,$*)/$(call handoff_sdc_level,$*).$(corner).spef) \
	  WRITE_OUT=$(call HANDOFF_SDC,$(call handoff_sdc_level,$*),$(call handoff_sdc_mode,$*)) \
	  openroad -exit -no_init -threads 2 scripts/write_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 ) \
	  || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	grep -A4 "^Wrote" $(HANDOFF_WORK)/sdc_$*.log

# Every view of both levels, with its size and digest
handoff-manifest: handoff-pins handoff-yield handoff-insertion handoff-sdc
	python3 scripts/write_manifest.py --handoff $(HANDOFF) --levels $(LEVELS) \
	  --extra "dab_sync:dab_sync.pins.csv:pin order" --shared "insertion.csv:insertion table"

# Read each level's abstract and timing views back in a fresh session a
# corner. Arguments: level, corner, Liberty file, output folder.
define handoff_readback
mkdir -p $(4) && \
	  ( CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    CHECK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
	    CHECK_VIEW_LEFS="$(HANDOFF)/dab_branch/dab_branch.lef $(if $(filter dab_sync,$(1)),$(HANDOFF)/dab_sync/dab_sync.lef)" \
	    CHECK_LIBERTY=$(3) CHECK_INSERTION=$(INSERTION_TABLE) CHECK_CLOCK_PINS="$(HANDOFF_CLOCK_PINS_$(1))" \
	    CHECK_PINS=$(if $(filter dab_sync,$(1)),$(PIN_ORDER)) CHECK_WORK=$(4) \
	    openroad -exit -no_init scripts/check_handoff.tcl > $(4)/readback.log 2>&1 || true ) && \
	  { grep -E "^(ok|FAIL|      |Reading|HANDOFF)" $(4)/readback.log || tail -5 $(4)/readback.log; } && \
	  grep -q "^HANDOFF PASS" $(4)/readback.log
endef

READBACK_RUNS = $(foreach level,$(LEVELS),$(addprefix $(level)-,$(HANDOFF_CORNERS)))
readback_level = $(firstword $(subst -, ,$(1)))
readback_corner = $(lastword $(subst -, ,$(1)))
readback_view = $(HANDOFF)/$(call readback_level,$(1))/$(call readback_level,$(1))_$(VIEW_NAME_$(call readback_corner,$(1))).lib

handoff-readback: handoff-manifest handoff-sdc-readback
	status=0; $(foreach run,$(READBACK_RUNS),( $(call handoff_readback,$(call readback_level,$(run)),$(call readback_corner,$(run)),$(call readback_view,$(run)),$(HANDOFF_WORK)/readback_$(run)) ) || status=1; ) exit $$status

# Time each level in each mode and corner in two fresh sessions on the
# hand-off netlist and parasitics, first with the project's constraints and
# then with the hand-off SDC, whose worst setup and hold slack must match.
# Arguments: level, mode, corner, hand-off SDC, output folder.
#
# The hand-off SDC names for each clock the one register nearest the mean
# arrival at every corner, where sign-off takes the nearest at the corner it
# times. A port path can then move by the gap between the two registers'
# arrivals, at most 1.8 ps on the layout of run r22, so the slacks need only
# agree within 5 ps.
HANDOFF_SDC_TOLERANCE = 0.005

define handoff_sdc_session
CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LEFS="$(call HANDOFF_LEFS,$(1))" \
	    CHECK_LIBERTY="$(call HANDOFF_LIBERTY,$(1),$(3))" CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    CHECK_SPEF=$(HANDOFF)/$(1)/$(1).$(3).spef openroad -exit -no_init -threads 2 scripts/check_handoff_sdc.tcl
endef

define handoff_sdc_readback
mkdir -p $(5) && \
	  ( CHECK_SDC=constraints/$(1).$(2).sdc CHECK_SLACK_OUT=$(5)/project.txt \
	    $(call handoff_sdc_session,$(1),$(2),$(3)) > $(5)/project.log 2>&1 || true ) && \
	  { grep -E "^(FAIL|      |Timing|SDC)" $(5)/project.log || tail -5 $(5)/project.log; } && \
	  grep -q "^SDC READBACK DONE" $(5)/project.log && \
	  ( CHECK_SDC=$(4) CHECK_EXPECTED=$(5)/project.txt CHECK_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	    $(call handoff_sdc_session,$(1),$(2),$(3)) > $(5)/readback.log 2>&1 || true ) && \
	  { grep -E "^(ok|FAIL|      |Timing|SDC)" $(5)/readback.log || tail -5 $(5)/readback.log; } && \
	  grep -q "^SDC READBACK PASS" $(5)/readback.log
endef

SDC_READBACK_RUNS = $(foreach run,$(HANDOFF_SDC_RUNS),$(addprefix $(run)-,$(HANDOFF_CORNERS)))

.PHONY: handoff-sdc-readback $(addprefix handoff-sdc-readback-,$(SDC_READBACK_RUNS))
handoff-sdc-readback: $(addprefix handoff-sdc-readback-,$(SDC_READBACK_RUNS))

$(addprefix handoff-sdc-readback-,$(SDC_READBACK_RUNS)): handoff-sdc-readback-%: handoff-sdc
	$(call handoff_sdc_readback,$(call handoff_sdc_level,$*),$(call handoff_sdc_mode,$*),$(call handoff_sdc_corner,$*),$(call HANDOFF_SDC,$(call handoff_sdc_level,$*),$(call handoff_sdc_mode,$*)),$(HANDOFF_WORK)/sdc_readback_$*)

# Distances from the top's signal pins to their port registers
.PHONY: report-port-registers
report-port-registers: $(BUILD)/dab_sync/gds.done
	@mkdir -p $(HANDOFF_WORK)
	REPORT_DB=$(call LEVEL_RESULTS,dab_sync)/6_final.odb $(CHECK_TIMER) scripts/report_port_registers.tcl \
	  | grep -v "^generated-by\|^read " | tee $(HANDOFF_WORK)/port_registers.txt

# Loads on the SRAM outputs of each routed level
.PHONY: report-sram-loads
report-sram-loads: $(BUILD)/dab_branch/parasitics.done $(BUILD)/dab_sync/parasitics.done
	for level in $(LEVELS); do \
	  $(call ORFS,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/report_sram_loads.tcl REPORT_DB=$(call FINAL_RESULTS,$$level)/6_final.odb \
	    REPORT_SDC=$(CURDIR)/constraints/$$level.func.sdc REPORT_SPEF=$(BUILD)/signoff/parasitics_$$level/parasitics/slow_1p08V_125C.spef \
	    RUN_LOG_NAME_STEM=sram_loads | grep "^SRAM outputs"; \
	done
