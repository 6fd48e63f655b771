# Supply grid current density

CURRENT_DENSITY_RUN_dab_branch = $(call SIGNOFF_RUN,dab_branch)
CURRENT_DENSITY_RUN_dab_sync = $(call SIGNOFF_RUN,dab_sync)
CURRENT_DENSITY_NETS = VDD VSS
CURRENT_DENSITY_TECH = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Arguments: level, folder of the current files, DEF, nets
define current_density_command
python3 -u scripts/check_current_density.py --level $(1) --ir $(2) --def $(3) --tech-lef $(CURRENT_DENSITY_TECH) \
	  --lef $(filter-out $(CURRENT_DENSITY_TECH),$(LEFS_$(1))) --nets $(4)
endef

.PHONY: check-current-density check-current-density-dab_branch check-current-density-dab_sync check-current-density-fault
check-current-density: check-current-density-dab_branch check-current-density-dab_sync

# Judge the currents of sign-off's IR step on the final DEF of the same run
check-current-density-dab_branch check-current-density-dab_sync: check-current-density-%:
	@mkdir -p $(CHECKS)/current_density_$*
	$(call current_density_command,$*,$(CURRENT_DENSITY_RUN_$*)/ir,$(CURRENT_DENSITY_RUN_$*)/layout/final.def,$(CURRENT_DENSITY_NETS)) \
	  2>&1 | tee $(CHECKS)/current_density_$*/current_density.rpt
	grep -qx "CURRENT DENSITY PASS" $(CHECKS)/current_density_$*/current_density.rpt

# Raise the busiest Metal1 segment of the partition's VDD to 1 mA in a copy of
# its currents, which puts one rail over its limit. A second copy has a line
# without its current, which must stop the check as unreadable.
CURRENT_DENSITY_FAULT = $(CHECKS)/current_density_fault

check-current-density-fault:
	@mkdir -p $(CURRENT_DENSITY_FAULT)
	python3 tests/faults/current_density_hot_segment.py --ir $(CURRENT_DENSITY_RUN_dab_branch)/ir \
	  --out $(CURRENT_DENSITY_FAULT)/hot --garbled $(CURRENT_DENSITY_FAULT)/garbled \
	  --nets $(CURRENT_DENSITY_NETS) --net VDD --layer Metal1 --current 1e-3
	! $(call current_density_command,dab_branch,$(CURRENT_DENSITY_FAULT)/hot,$(CURRENT_DENSITY_RUN_dab_branch)/layout/final.def,$(CURRENT_DENSITY_NETS)) \
	  > $(CURRENT_DENSITY_FAULT)/hot.rpt 2>&1 || (cat $(CURRENT_DENSITY_FAULT)/hot.rpt; exit 1)
	grep -E "^(ok|FAIL|CURRENT)" $(CURRENT_DENSITY_FAULT)/hot.rpt
	grep -q "^CURRENT DENSITY FAIL: dab_branch, VDD Metal1 has 1 segments over the limit$$" $(CURRENT_DENSITY_FAULT)/hot.rpt
	! $(call current_density_command,dab_branch,$(CURRENT_DENSITY_FAULT)/garbled,$(CURRENT_DENSITY_RUN_dab_branch)/layout/final.def,VDD) \
	  > $(CURRENT_DENSITY_FAULT)/garbled.rpt 2>&1 || (cat $(CURRENT_DENSITY_FAULT)/garbled.rpt; exit 1)
	grep -E "^(FAIL|CURRENT)" $(CURRENT_DENSITY_FAULT)/garbled.rpt
	grep -q "^CURRENT DENSITY FAIL: dab_branch could not be checked$$" $(CURRENT_DENSITY_FAULT)/garbled.rpt
	@echo "The current density check failed on the hot rail and on the cut line, as it must"
