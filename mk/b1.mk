# revision B1: B0's sources with the patches in eco/b1 applied after B0's, as copies under build/b1/src
B1 := build/b1
B1_SRC := $(B1)/src
B1_PATCHES := eco/b1/rtl.patch eco/b1/tb.patch

.PHONY: b1-sources

b1-sources: $(B1_SRC)/applied

$(B1)/sources.stamp: $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/macros/*.sv)) $(B0_PATCHES) $(B1_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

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
	@sha256sum $$(filter-out FORCE $(B1_SRC)/applied,$$^) $(B1_RTL_FILES) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(1)/synth/fennec_l2s.v: export SYNTH_LIBERTY_DIR = $(KIT)/lib/NLDM
$(1)/synth/fennec_l2s.v: export SYNTH_DONT_USE_FILE = $(KIT)/dont_use.txt
$(1)/synth/fennec_l2s.v: FUNC_SDC = $(2)
$(1)/synth/fennec_l2s.v: RTL_FILES = $(B1_RTL_FILES)
$(1)/synth/fennec_l2s.v: THREADS = $(B0_THREADS)
$(1)/synth/fennec_l2s.v: $(1)/synth.stamp | kit
	$$(run_synthesis)

$(1)/equivalence.stamp: $(1)/synth/fennec_l2s.v $(B1_SRC)/applied tools/tools.mk FORCE
	@sha256sum $$(filter-out FORCE $(B1_SRC)/applied,$$^) $(B1_RTL_FILES) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

# the B1 netlist against the B1 RTL
$(1)/equivalence/passed: BUILD = $(1)
$(1)/equivalence/passed: RTL_FILES = $(B1_RTL_FILES)
$(1)/equivalence/passed: $(1)/equivalence.stamp
	$$(call run_equivalence,$(1)/synth/fennec_l2s.v,$(1)/equivalence)
	touch $$@
endef

$(eval $(call b1_synth_rules,$(B1),$(FUNC_SDC)))
$(eval $(call b1_synth_rules,$(B1_1G),constraints/fennec_l2s_1g_func.sdc))

# the metal-only ECO of each grade's B0 layout with spares
B1_ECO := build/b1_eco
B1_ECO_1G := build/b1_eco_1g
B1_THREADS ?= 4
B1_LAYERS := M1-M4
B1_LOWER_LAYERS := M1 M2 M3 M4 V1 V2 V3
B1_SPARE_LIBERTY = $(sort $(filter-out %SLVT_SS_nldm_2%,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)))
B1_LIBERTY = $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_256x256.lib fakeram7_64x256.lib fakeregfile_64x64.lib)

include tools/b1.mk

.PHONY: b1-eco b1-eco-1g

b1-eco: $(B1_ECO)/final.gds
b1-eco-1g: $(B1_ECO_1G)/final.gds

# $(1) build folder, $(2) base folder, $(3) B0 synthesis folder, $(4) B1 synthesis folder, $(5) constraints,
# $(6) grade settings, $(7) the base's committed digest
define b1_eco_rules
$(1)/eco.stamp: $(2)/final.def $(7) $(3)/fennec_l2s.v $(4)/fennec_l2s.v eco/b1_patch.py eco/b1_patch_tcl.py eco/b1_eco.tcl \
  eco/b1_hold.tcl eco/b1_route.tcl eco/b1_splice.py eco/b1_finish.tcl eco/kit_liberty.tcl flow/config.tcl flow/report.tcl \
  flow/extract.tcl $(5) $(6) $(KIT)/inputs.sha256 tools/b1.mk $(LAYOUT_HOOKS) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

# the rebuilt base must be the released one, since B1's masks fit only that
# the patch: changed and new registers by next state, their data in nets of the base, mapped onto spare types
$(1)/patch/patch.tcl: $(1)/eco.stamp
	scripts/base_digest.py --def $(2)/final.def --compare $(7)
	rm -rf $(1)/patch && mkdir -p $(1)/patch
	eco/b1_patch.py --old $(3)/fennec_l2s.v --new $(4)/fennec_l2s.v --base $(2)/final.v --base-def $(2)/final.def --lower-layers "$(B1_LOWER_LAYERS)" --liberty $(B1_LIBERTY) --out $(1)/patch
	sed -n 's/^    - spare_[^ ]* \([A-Za-z0-9_]*\) .*/\1/p' $(2)/final.def | grep -v '^TIE' | sort -u > $(1)/patch/spare_types.txt
	test -s $(1)/patch/spare_types.txt || { echo "b1: the base has no spare cells"; exit 1; }
	$$(call run_b1_patch_synthesis,$(1)/patch,$(1)/patch/spare_types.txt)
	eco/b1_patch_tcl.py --patch $(1)/patch/patch_mapped.v --registers $(1)/patch/registers.txt \
	  --spare-types $(1)/patch/spare_types.txt --out $$@

# then a hold round on the routed layout: spare buffers in front of the endpoints below the base's worst hold
$(1)/final.def: $(1)/patch/patch.tcl $(1)/start/classes_hold.log eco/b1_hold.tcl
	rm -f $(1)/hold_touched.txt $(1)/hold_patched.def $(1)/hold_routed.def $(1)/b1_finish_first.log
	$$(call run_b1_eco,$(1),$(2)/final.odb,$(5),$(6))
	eco/b1_splice.py --patched $(1)/patched.def --routed $(1)/routed_touched.def --touched $(1)/touched.txt --out $$@
	$$(call run_b1_finish,$(1),$(2)/final.odb,$(5),$(6))
	$$(call run_b1_hold,$(1),$(2)/final.odb,$(5),$(6),$(1)/start/classes_hold.log)
	test ! -s $(1)/hold_touched.txt || eco/b1_splice.py --patched $(1)/hold_patched.def --routed $(1)/hold_routed.def \
	  --touched $(1)/hold_touched.txt --out $$@
	$$(call run_b1_hold_finish,$(1),$(2)/final.odb,$(5),$(6))

$(1)/final.gds: $(1)/final.def flow/stream.py
	$$(call run_stream,$(1)/final.def,$$@)
endef

$(eval $(call b1_eco_rules,$(B1_ECO),$(B0_ECO),$(B0)/synth,$(B1)/synth,$(FUNC_SDC),,$(B0_DIGEST)))
$(B1_ECO_1G)/final.gds: STREAM_FLAVOURS = L R SL
$(eval $(call b1_eco_rules,$(B1_ECO_1G),$(B0_ECO_1G),$(B0_1G)/synth,$(B1_1G)/synth,constraints/fennec_l2s_1g_func.sdc,flow/grade_1g.tcl,$(B0_DIGEST_1G)))

# copy loops held by the other domain's reset, as make b0-loop-reset checks them, over runs of B1's bench
# The stray_fill run now also holds an error clear over each domain's reset.
.PHONY: b1-loop-reset b1-bench-cases
B1_LOOP_RESET := $(B1)/loop_reset
B1_LOOP_RUNS := stray_fill core_reset ring
B1_BENCH_FILES = $(addprefix $(B1_SRC)/,$(MACRO_MODELS) tb/l2s_tb_pkg.sv tb/fennec_l2s_tb.sv)

# $(1) folder, $(2) RTL files
define b1_loop_reset_setup
mkdir -p $(1)
printf '%s\n' $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(2) $(B1_BENCH_FILES) tests/loops/loop_reset_tb.sv > $(1)/files.f
endef

b1-loop-reset: $(B1_SRC)/applied
	@rm -rf $(B1_LOOP_RESET)
	@$(call b1_loop_reset_setup,$(B1_LOOP_RESET),$(B1_RTL_FILES))
	@$(foreach run,$(B1_LOOP_RUNS),$(call b0_loop_reset_run,$(B1_LOOP_RESET),$(run)) || \
	  { tail -30 $(B1_LOOP_RESET)/$(run).log; echo "b1-loop-reset: FAIL in run $(run)"; exit 1; }; \
	  echo "$(run): $$(grep '^loop reset:' $(B1_LOOP_RESET)/$(run).log)";)

# $(1) case, $(2) RTL file to edit, $(3) edit
define b1_bench_case
mkdir -p $(CASES)/$(1)/rtl
cp $(B1_RTL_FILES) $(CASES)/$(1)/rtl/
$(call edit,$(B1_SRC)/rtl/$(2),$(3),$(CASES)/$(1)/rtl/$(2))
$(call b1_loop_reset_setup,$(CASES)/$(1),$(patsubst $(B1_SRC)/rtl/%,$(CASES)/$(1)/rtl/%,$(B1_RTL_FILES)))
endef

# B0's two cases on B1's RTL: the ring node's core reset level, and then the counters unit's ring reset level,
# held high
b1-bench-cases: CASES := $(B1)/cases/bench
b1-bench-cases: $(B1_SRC)/applied
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call b1_bench_case,core_level_stuck,l2s_ring_node.sv,tests/cases/b0_core_level_stuck.sed)
	@$(call expect_failure,core_level_stuck,$(call b0_loop_reset_run,$(CASES)/core_level_stuck,stray_fill); status=$$?; cat $(CASES)/core_level_stuck/stray_fill.log; test $$status -eq 0,rst_core_n held low for 3 clk_ring cycles must reset the ring node.s half of the copy loops)
	@$(call b1_bench_case,ring_level_stuck,l2s_counters.sv,tests/cases/b0_ring_level_stuck.sed)
	@$(call expect_failure,ring_level_stuck,$(call b0_loop_reset_run,$(CASES)/ring_level_stuck,stray_fill); status=$$?; cat $(CASES)/ring_level_stuck/stray_fill.log; test $$status -eq 0,rst_ring_n held low for 3 clk_core cycles must reset the core.s half of the copy loops)
	@echo "b1-bench-cases: PASS (every bad input failed the loop reset check)"
