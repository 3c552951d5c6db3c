# revision B0: the released RTL and testbench with the patches in eco/b0, as copies under build/b0/src
B0 := build/b0
B0_SRC := $(B0)/src
B0_PATCHES := eco/b0/rtl.patch eco/b0/tb.patch

.PHONY: b0-sources

b0-sources: $(B0_SRC)/applied

$(B0)/sources.stamp: $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/macros/*.sv)) $(B0_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch that does not apply cleanly stops the build
$(B0_SRC)/applied: $(B0)/sources.stamp
	rm -rf $(B0_SRC) && mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	for patch in $(B0_PATCHES); do patch -p1 -d $(B0_SRC) --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
