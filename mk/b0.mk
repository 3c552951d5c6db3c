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

# B0 synthesis of each grade, on the late kit's cells and bars, as the 1 GHz grade is built
B0_RTL_FILES := $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(RTL_FILES))
B0_1G := build/b0_1g
B0_SYNTH_ENV = SYNTH_LIBERTY_DIR=$(KIT)/lib/NLDM SYNTH_DONT_USE_FILE=$(KIT)/dont_use.txt
B0_THREADS ?= 4

.PHONY: b0-synth b0-synth-1g b0-equivalence b0-equivalence-1g

b0-synth: $(B0)/synth/fennec_l2s.v
b0-synth-1g: $(B0_1G)/synth/fennec_l2s.v
b0-equivalence: $(B0)/equivalence/passed
b0-equivalence-1g: $(B0_1G)/equivalence/passed

# $(1) build folder, $(2) constraints
define b0_synth_rules
$(1)/synth.stamp: $(B0_SRC)/applied $(2) tools/synth.tcl tools/tools.mk $(KIT)/inputs.sha256 $(KIT)/dont_use.txt FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE $(B0_SRC)/applied,$$^) $(B0_RTL_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/synth/fennec_l2s.v: export SYNTH_LIBERTY_DIR = $(KIT)/lib/NLDM
$(1)/synth/fennec_l2s.v: export SYNTH_DONT_USE_FILE = $(KIT)/dont_use.txt
$(1)/synth/fennec_l2s.v: FUNC_SDC = $(2)
$(1)/synth/fennec_l2s.v: RTL_FILES = $(B0_RTL_FILES)
$(1)/synth/fennec_l2s.v: THREADS = $(B0_THREADS)
$(1)/synth/fennec_l2s.v: $(1)/synth.stamp | kit
	$$(run_synthesis)

$(1)/equivalence.stamp: $(1)/synth/fennec_l2s.v $(B0_SRC)/applied tools/tools.mk FORCE
	@sha256sum $$(filter-out FORCE $(B0_SRC)/applied,$$^) $(B0_RTL_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# the B0 netlist against the B0 RTL
$(1)/equivalence/passed: BUILD = $(1)
$(1)/equivalence/passed: RTL_FILES = $(B0_RTL_FILES)
$(1)/equivalence/passed: $(1)/equivalence.stamp
	$$(call run_equivalence,$(1)/synth/fennec_l2s.v,$(1)/equivalence)
	touch $$@
endef

$(eval $(call b0_synth_rules,$(B0),$(FUNC_SDC)))
$(eval $(call b0_synth_rules,$(B0_1G),constraints/fennec_l2s_1g_func.sdc))

