# Antenna check with diodes counted per layer

ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS = 4
KLAYOUT ?= klayout

# Arguments: GDS, top cell, output folder
define antenna_command
python3 -u scripts/check_antenna.py --gds $(1) --top $(2) --kit-deck $(ANTENNA_KIT_DECK) \
	  --klayout $(KLAYOUT) --threads $(ANTENNA_THREADS) --out $(3)
endef

ANTENNA_LEVELS = $(addprefix check-antenna-,$(LEVELS))

.PHONY: check-antenna check-antenna-fault $(ANTENNA_LEVELS)

# Check the top's GDS, partitions included
check-antenna: check-antenna-dab_sync

# Check each level's own GDS. The partition's GDS is checked alone as well,
# because at the top its nets are judged only together with the top's wires.
$(ANTENNA_LEVELS): check-antenna-%:
	@mkdir -p $(CHECKS)/antenna_$*
	$(call antenna_command,$(call LEVEL_RESULTS,$*)/6_final.gds,$*,$(CHECKS)/antenna_$*) 2>&1 | tee $(CHECKS)/antenna_$*/antenna.rpt
	grep -qx "ANTENNA PASS" $(CHECKS)/antenna_$*/antenna.rpt

# Put a 20 x 20 um Metal2 plate on the input of one inverter of the kit, once
# with no diode and once with a diode that joins it only through Metal3. The
# kit's deck takes the second as protected, but both gates must break the
# Metal2 ratio each time.
ANTENNA_FAULTS = plate late_diode
ANTENNA_FAULT_ARGS_plate =
ANTENNA_FAULT_ARGS_late_diode = --diode-at-metal3

check-antenna-fault: $(addprefix check-antenna-fault-,$(ANTENNA_FAULTS))
	@echo "The antenna check failed on both plates, as it must"

.PHONY: $(addprefix check-antenna-fault-,$(ANTENNA_FAULTS))
$(addprefix check-antenna-fault-,$(ANTENNA_FAULTS)): check-antenna-fault-%:
	@mkdir -p $(CHECKS)/antenna_fault/$*
	$(PYTHON_EXE) tests/faults/antenna_plate.py $(ANTENNA_FAULT_ARGS_$*) --out $(CHECKS)/antenna_fault/$*/fault.gds
	! $(call antenna_command,$(CHECKS)/antenna_fault/$*/fault.gds,antenna_fault,$(CHECKS)/antenna_fault/$*) \
	  > $(CHECKS)/antenna_fault/$*/antenna.rpt 2>&1 || (cat $(CHECKS)/antenna_fault/$*/antenna.rpt; exit 1)
	grep -E "^(FAIL|ANTENNA)" $(CHECKS)/antenna_fault/$*/antenna.rpt
	grep -q "^FAIL  Ant.b_Metal2: 2 gates over the rule" $(CHECKS)/antenna_fault/$*/antenna.rpt
	grep -qx "ANTENNA FAIL: antenna_fault, 2 gates over the deck's ratios" $(CHECKS)/antenna_fault/$*/antenna.rpt
