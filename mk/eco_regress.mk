# Long regression of ECO 1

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
