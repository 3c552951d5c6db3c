# revision B1: B0's sources with the patches in eco/b1 applied after B0's, as copies under build/b1/src
B1 := build/b1
B1_SRC := $(B1)/src
B1_PATCHES := eco/b1/rtl.patch eco/b1/tb.patch

.PHONY: b1-sources

b1-sources: $(B1_SRC)/applied

$(B1)/sources.stamp: $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/macros/*.sv)) $(B0_PATCHES) $(B1_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch that does not apply cleanly stops the build
$(B1_SRC)/applied: $(B1)/sources.stamp
	rm -rf $(B1_SRC) && mkdir -p $(B1_SRC)
	cp -r rtl tb $(B1_SRC)/
	for patch in $(B0_PATCHES) $(B1_PATCHES); do patch -p1 -d $(B1_SRC) --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# B1 synthesis of each grade on the late kit, as B0's
B1_RTL_FILES := $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(RTL_FILES))
B1_1G := build/b1_1g

.PHONY: b1-synth b1-synth-1g b1-equivalence b1-equivalence-1g

b1-synth: $(B1)/synth/fennec_l2s.v
b1-synth-1g: $(B1_1G)/synth/fennec_l2s.v
b1-equivalence: $(B1)/equivalence/passed
b1-equivalence-1g: $(B1_1G)/equivalence/passed

# $(1) build folder, $(2) constraints
define b1_synth_rules
$(1)/synth.stamp: $(B1_SRC)/applied $(2) tools/synth.tcl tools/tools.mk $(KIT)/inputs.sha256 $(KIT)/dont_use.txt FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE $(B1_SRC)/applied,$$^) $(B1_RTL_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/synth/fennec_l2s.v: export SYNTH_LIBERTY_DIR = $(KIT)/lib/NLDM
$(1)/synth/fennec_l2s.v: export SYNTH_DONT_USE_FILE = $(KIT)/dont_use.txt
$(1)/synth/fennec_l2s.v: FUNC_SDC = $(2)
$(1)/synth/fennec_l2s.v: RTL_FILES = $(B1_RTL_FILES)
$(1)/synth/fennec_l2s.v: THREADS = $(B0_THREADS)
$(1)/synth/fennec_l2s.v: $(1)/synth.stamp | kit
	$$(run_synthesis)

$(1)/equivalence.stamp: $(1)/synth/fennec_l2s.v $(B1_SRC)/applied tools/tools.mk FORCE
	@sha256sum $$(filter-out FORCE $(B1_SRC)/applied,$$^) $(B1_RTL_FILES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# the B1 netlist against the B1 RTL
$(1)/equivalence/passed: BUILD = $(1)
$(1)/equivalence/passed: RTL_FILES = $(B1_RTL_FILES)
$(1)/equivalence/passed: $(1)/equivalence.stamp
	$$(call run_equivalence,$(1)/synth/fennec_l2s.v,$(1)/equivalence)
	touch $$@
endef

$(eval $(call b1_synth_rules,$(B1),$(FUNC_SDC)))
$(eval $(call b1_synth_rules,$(B1_1G),constraints/fennec_l2s_1g_func.sdc))
