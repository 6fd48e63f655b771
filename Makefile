# DAB diversity synchronizer

include tools/flow.mk

# Both levels through placement
.PHONY: all
all: place-dab_branch place-dab_sync

# Checks that CI runs on every landing
.PHONY: ci ci-flow ci-equivalence ci-early ci-floorplan
ci: ci-flow ci-equivalence ci-early ci-floorplan
ci-flow: place-dab_branch
ci-equivalence: equivalence-dab_branch
ci-early: early-dab_branch early-dab_sync
ci-floorplan: check-floorplan-dab_branch

# Cell counts of both transform-engine sizes
.PHONY: cell-counts
cell-counts:
	for count in 1 2; do \
	  $(MAKE) --no-print-directory synth-dab_branch synth-dab_sync BFLY_COUNT=$$count BUILD=$(BUILD)/counts/bfly$$count; \
	done

.PHONY: clean
clean:
	rm -rf $(BUILD)/dab_branch $(BUILD)/dab_sync $(BUILD)/counts
