# Abstract of the top

ABSTRACT_CHECK = $(CHECKS)/abstract
ABSTRACT_LEF = $(TOP_RESULTS)/dab_sync.lef
ABSTRACT_ARGS = --def $(TOP_RESULTS)/6_final.def --lef $(LEFS_dab_sync) --track-offset $(RESERVED_TRACK) \
  --gds $(TOP_RESULTS)/dab_sync.gds --partition-def $(BRANCH_RESULTS)/6_final.def --partition-gds $(BRANCH_RESULTS)/dab_branch.gds

.PHONY: check-abstract check-abstract-fault
handoff: check-abstract

check-abstract: views-dab_sync
	@mkdir -p $(ABSTRACT_CHECK)
	python3 scripts/check_abstract.py --abstract $(ABSTRACT_LEF) $(ABSTRACT_ARGS) | tee $(ABSTRACT_CHECK)/abstract.rpt

# Plant one fault of each kind in copies of the abstract: Metal5 blocked
# whole, a VDD strap column cut to its upper half, the Metal1 blockage
# reaching below the die, a VSS pin box beside the straps and a VDD strap
# reaching above the die
check-abstract-fault:
	@mkdir -p $(ABSTRACT_CHECK)_fault
	python3 tests/faults/abstract_faults.py --abstract $(ABSTRACT_LEF) --out $(ABSTRACT_CHECK)_fault
	! python3 scripts/check_abstract.py --abstract $(ABSTRACT_CHECK)_fault/whole_metal5.lef $(ABSTRACT_ARGS) \
	  | tee $(ABSTRACT_CHECK)_fault/whole_metal5.rpt
	grep -q "^FAIL .* reserved Metal5 tracks" $(ABSTRACT_CHECK)_fault/whole_metal5.rpt
	! python3 scripts/check_abstract.py --abstract $(ABSTRACT_CHECK)_fault/short_strap.lef $(ABSTRACT_ARGS) \
	  | tee $(ABSTRACT_CHECK)_fault/short_strap.rpt
	grep -q "^FAIL .* VDD pin shapes of 4 partitions" $(ABSTRACT_CHECK)_fault/short_strap.rpt
	! python3 scripts/check_abstract.py --abstract $(ABSTRACT_CHECK)_fault/metal1_below_die.lef $(ABSTRACT_ARGS) \
	  | tee $(ABSTRACT_CHECK)_fault/metal1_below_die.rpt
	grep -q "^FAIL .* obstruction rectangles lie within the die" $(ABSTRACT_CHECK)_fault/metal1_below_die.rpt
	! python3 scripts/check_abstract.py --abstract $(ABSTRACT_CHECK)_fault/loose_supply_box.lef $(ABSTRACT_ARGS) \
	  | tee $(ABSTRACT_CHECK)_fault/loose_supply_box.rpt
	grep -q "^FAIL  dab_sync: .* VSS pin shapes lie on the .* (1 off them" $(ABSTRACT_CHECK)_fault/loose_supply_box.rpt
	! python3 scripts/check_abstract.py --abstract $(ABSTRACT_CHECK)_fault/strap_above_die.lef $(ABSTRACT_ARGS) \
	  | tee $(ABSTRACT_CHECK)_fault/strap_above_die.rpt
	grep -q "^FAIL  dab_sync: .* pin shapes lie within the die (1 outside)" $(ABSTRACT_CHECK)_fault/strap_above_die.rpt
	@echo "The abstract check failed on each planted fault, as it must"
