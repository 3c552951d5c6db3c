# revision C0: B1's sources with the patches in eco/c0 applied after B0's and B1's, as copies under build/c0/src
C0 := build/c0
C0_SRC := $(C0)/src
C0_PATCHES := eco/c0/rtl.patch eco/c0/tb.patch

.PHONY: c0-sources

c0-sources: $(C0_SRC)/applied

$(C0)/sources.stamp: $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/macros/*.sv)) $(B0_PATCHES) $(B1_PATCHES) $(C0_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# a patch that does not apply cleanly stops the build
$(C0_SRC)/applied: $(C0)/sources.stamp
	rm -rf $(C0_SRC) && mkdir -p $(C0_SRC)
	cp -r rtl tb $(C0_SRC)/
	for patch in $(B0_PATCHES) $(B1_PATCHES) $(C0_PATCHES); do patch -p1 -d $(C0_SRC) --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# C0 synthesis of each grade on the late kit, as B0's and B1's
C0_RTL_FILES := $(patsubst rtl/%,$(C0_SRC)/rtl/%,$(RTL_FILES))
C0_1G := build/c0_1g

.PHONY: c0-synth c0-synth-1g c0-equivalence c0-equivalence-1g

c0-synth: $(C0)/synth/fennec_l2s.v
c0-synth-1g: $(C0_1G)/synth/fennec_l2s.v
c0-equivalence: $(C0)/equivalence/passed
c0-equivalence-1g: $(C0_1G)/equivalence/passed

# $(1) build folder, $(2) constraints
define c0_synth_rules
$(1)/synth.stamp: $(C0_SRC)/applied $(2) tools/synth.tcl tools/tools.mk $(KIT)/inputs.sha256 $(KIT)/dont_use.txt FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE $(C0_SRC)/applied,$$^) $(C0_RTL_FILES) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(1)/synth/fennec_l2s.v: export SYNTH_LIBERTY_DIR = $(KIT)/lib/NLDM
$(1)/synth/fennec_l2s.v: export SYNTH_DONT_USE_FILE = $(KIT)/dont_use.txt
$(1)/synth/fennec_l2s.v: FUNC_SDC = $(2)
$(1)/synth/fennec_l2s.v: RTL_FILES = $(C0_RTL_FILES)
$(1)/synth/fennec_l2s.v: THREADS = $(B0_THREADS)
$(1)/synth/fennec_l2s.v: $(1)/synth.stamp | kit
	$$(run_synthesis)

$(1)/equivalence.stamp: $(1)/synth/fennec_l2s.v $(C0_SRC)/applied tools/tools.mk FORCE
	@sha256sum $$(filter-out FORCE $(C0_SRC)/applied,$$^) $(C0_RTL_FILES) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

# the C0 netlist against the C0 RTL
$(1)/equivalence/passed: BUILD = $(1)
$(1)/equivalence/passed: RTL_FILES = $(C0_RTL_FILES)
$(1)/equivalence/passed: $(1)/equivalence.stamp
	$$(call run_equivalence,$(1)/synth/fennec_l2s.v,$(1)/equivalence)
	touch $$@
endef

$(eval $(call c0_synth_rules,$(C0),$(FUNC_SDC)))
$(eval $(call c0_synth_rules,$(C0_1G),constraints/fennec_l2s_1g_func.sdc))

