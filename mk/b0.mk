# revision B0: the released RTL and testbench with the patches in eco/b0, as copies under build/b0/src
B0 := build/b0
B0_SRC := $(B0)/src
B0_PATCHES := eco/b0/rtl.patch eco/b0/tb.patch

.PHONY: b0-sources

b0-sources: $(B0_SRC)/applied

$(B0)/sources.stamp: $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/macros/*.sv)) $(B0_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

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
	@sha256sum $$(filter-out FORCE $(B0_SRC)/applied,$$^) $(B0_RTL_FILES) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(1)/synth/fennec_l2s.v: export SYNTH_LIBERTY_DIR = $(KIT)/lib/NLDM
$(1)/synth/fennec_l2s.v: export SYNTH_DONT_USE_FILE = $(KIT)/dont_use.txt
$(1)/synth/fennec_l2s.v: FUNC_SDC = $(2)
$(1)/synth/fennec_l2s.v: RTL_FILES = $(B0_RTL_FILES)
$(1)/synth/fennec_l2s.v: THREADS = $(B0_THREADS)
$(1)/synth/fennec_l2s.v: $(1)/synth.stamp | kit
	$$(run_synthesis)

$(1)/equivalence.stamp: $(1)/synth/fennec_l2s.v $(B0_SRC)/applied tools/tools.mk FORCE
	@sha256sum $$(filter-out FORCE $(B0_SRC)/applied,$$^) $(B0_RTL_FILES) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

# the B0 netlist against the B0 RTL
$(1)/equivalence/passed: BUILD = $(1)
$(1)/equivalence/passed: RTL_FILES = $(B0_RTL_FILES)
$(1)/equivalence/passed: $(1)/equivalence.stamp
	$$(call run_equivalence,$(1)/synth/fennec_l2s.v,$(1)/equivalence)
	touch $$@
endef

$(eval $(call b0_synth_rules,$(B0),$(FUNC_SDC)))
$(eval $(call b0_synth_rules,$(B0_1G),constraints/fennec_l2s_1g_func.sdc))

# the ECO of each grade's released layout: eco-3 at 800 MHz and 1g-6 at 1 GHz
B0_ECO := build/b0_eco
B0_ECO_1G := build/b0_eco_1g

include tools/b0.mk

.PHONY: b0-eco b0-eco-1g b0-checks b0-checks-1g b0-layout-equivalence b0-layout-equivalence-1g

b0-eco: $(B0_ECO)/final.gds
b0-eco-1g: $(B0_ECO_1G)/final.gds
b0-checks: $(B0_ECO)/checks/passed
b0-checks-1g: $(B0_ECO_1G)/checks/passed
b0-layout-equivalence: $(B0_ECO)/layout_equivalence/passed
b0-layout-equivalence-1g: $(B0_ECO_1G)/layout_equivalence/passed

# $(1) build folder, $(2) start database, $(3) B0 synthesis folder, $(4) constraints, $(5) grade settings
define b0_eco_rules
$(1)/eco.stamp: $(2) $(3)/fennec_l2s.v eco/b0/registers.txt eco/b0_cones.py eco/b0_eco.tcl eco/b0_spares.tcl eco/b0/spares.txt eco/kit_liberty.tcl \
  flow/config.tcl flow/report.tcl flow/extract.tcl $(4) $(5) $(KIT)/inputs.sha256 $(KIT)/dont_use.txt tools/b0.mk $(LAYOUT_HOOKS) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(1)/final.def: $(1)/eco.stamp
	eco/b0_cones.py --netlist $(3)/fennec_l2s.v --registers eco/b0/registers.txt --out $(1)/cones.tcl
	$$(call run_b0_eco,$(1),$(2),$(3)/fennec_l2s.v,$(4),$(5))

$(1)/final.gds: $(1)/final.def flow/stream.py
	$$(call run_stream,$(1)/final.def,$$@)

# the ECO's netlist against the B0 netlist it was built from
$(1)/layout_equivalence/passed: BUILD = $(1)
$(1)/layout_equivalence/passed: NETLIST = $(3)/fennec_l2s.v
$(1)/layout_equivalence/passed: $(1)/final.def
	$$(call run_layout_equivalence,$(1)/final.v)
	touch $$@

# no banned cell, the start's outline, pins and macros, and scan shift through every chain
$(1)/checks/passed: $(1)/final.def $(2:.odb=.def)
	@mkdir -p $$(@D)
	eco/check_banned.py --banned $(KIT)/dont_use.txt --netlist $(1)/final.v --def $(1)/final.def
	eco/check_unchanged.py --start $(2:.odb=.def) --eco $(1)/final.def
	$(MAKE) --no-print-directory scan-sim CHECKS=$(1)/checks SCAN_NETLIST=$(1)/final.v
	touch $$@
endef

$(eval $(call b0_eco_rules,$(B0_ECO),$(ECO)/eco.odb,$(B0)/synth,$(FUNC_SDC),))
$(B0_ECO_1G)/final.gds: STREAM_FLAVOURS = L R SL
$(B0_ECO_1G)/layout_equivalence/passed: EQUIVALENCE_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_256x256.lib fakeram7_64x256.lib fakeregfile_64x64.lib)
$(eval $(call b0_eco_rules,$(B0_ECO_1G),$(GRADE_1G)/final.odb,$(B0_1G)/synth,constraints/fennec_l2s_1g_func.sdc,flow/grade_1g.tcl))

# setup slack by path class at the ECO's placement and on its final layout, with B0's own classes,
# and the released start's final layout by the same script
.PHONY: b0-path-classes b0-path-classes-1g

# $(1) ECO folder, $(2) start folder, $(3) start database, $(4) its parasitics, $(5) constraints, $(6) grade settings
define b0_class_rules
$(1)/classes_placed.log $(1)/classes_final.log $(2)/classes_final.log: export KIT_DIR = $(KIT)
$(1)/classes_placed.log $(1)/classes_final.log $(2)/classes_final.log: export GRADE_TCL = $(6)
$(1)/classes_placed.log $(1)/classes_final.log $(2)/classes_final.log: FUNC_SDC = $(5)
$(1)/classes_placed.log $(1)/classes_final.log $(2)/classes_final.log: export CLASS_DETAIL = memory_outputs
$(1)/classes_placed.log $(1)/classes_final.log: export REVISION = B0
$(1)/classes_placed.log $(1)/classes_final.log: BUILD = $(1)
$(2)/classes_final.log: BUILD = $(2)

$(1)/classes_%.log: $(1)/final.def flow/path_classes.tcl
	$$(call run_path_classes,$$*)

# the start's final layout under the names that the script reads
$(2)/classes_final.log: $(3) $(4) flow/path_classes.tcl
	@mkdir -p $(2)
	ln -sfn $$(abspath $(3)) $(2)/final.odb
	ln -sfn $$(abspath $(4)) $(2)/final.spef
	$$(call run_path_classes,final)
endef

$(eval $(call b0_class_rules,$(B0_ECO),$(B0_ECO)/start,$(ECO)/eco.odb,$(ECO)/eco.spef,$(FUNC_SDC),))
$(eval $(call b0_class_rules,$(B0_ECO_1G),$(B0_ECO_1G)/start,$(GRADE_1G)/final.odb,$(GRADE_1G)/final.spef,constraints/fennec_l2s_1g_func.sdc,flow/grade_1g.tcl))

b0-path-classes: $(B0_ECO)/start/classes_final.log $(B0_ECO)/classes_placed.log $(B0_ECO)/classes_final.log
b0-path-classes-1g: $(B0_ECO_1G)/start/classes_final.log $(B0_ECO_1G)/classes_placed.log $(B0_ECO_1G)/classes_final.log

# nets added, removed and rewired against each start, from the DEFs, beside the ECO's own list
.PHONY: b0-net-changes b0-net-changes-1g net-changes-cases
b0-net-changes: $(B0_ECO)/net_changes.txt
b0-net-changes-1g: $(B0_ECO_1G)/net_changes.txt
$(B0_ECO)/net_changes.txt: $(B0_ECO)/final.def scripts/net_changes.py
	scripts/net_changes.py --start $(ECO)/eco.def --final $< --changes $(B0_ECO)/b0_changes.rpt --out $@
$(B0_ECO_1G)/net_changes.txt: $(B0_ECO_1G)/final.def scripts/net_changes.py
	scripts/net_changes.py --start $(GRADE_1G)/final.def --final $< --changes $(B0_ECO_1G)/b0_changes.rpt --out $@

net-changes-cases: CASES := $(B0)/cases/net_changes
net-changes-cases: $(B0_ECO)/final.def
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call edit,$(B0_ECO)/final.def,tests/cases/def_cut_short.sed,$(CASES)/cut_short.def)
	@$(call expect_failure,cut_short,scripts/net_changes.py --start $(ECO)/eco.def --final $(CASES)/cut_short.def --out $(CASES)/out.txt,no complete NETS section)
	@$(call edit,$(B0_ECO)/final.def,tests/cases/def_net_count.sed,$(CASES)/net_count.def)
	@$(call expect_failure,net_count,scripts/net_changes.py --start $(ECO)/eco.def --final $(CASES)/net_count.def --out $(CASES)/out.txt,NETS says 1 nets)
	@$(call edit,$(B0_ECO)/b0_changes.rpt,tests/cases/eco_changes_garbled.sed,$(CASES)/garbled.rpt)
	@$(call expect_failure,changes_garbled,scripts/net_changes.py --start $(ECO)/eco.def --final $(B0_ECO)/final.def --changes $(CASES)/garbled.rpt --out $(CASES)/out.txt,unparsed line)
	@echo "net-changes-cases: PASS (every bad input failed)"

# bad inputs of the cone script and of the ECO's register check
.PHONY: b0-cases
b0-cases: CASES := $(B0)/cases
b0-cases: $(B0_ECO)/final.def
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call edit,eco/b0/registers.txt,tests/cases/b0_register_unknown.sed,$(CASES)/register_unknown.list)
	@$(call expect_failure,register_unknown,eco/b0_cones.py --netlist $(B0)/synth/fennec_l2s.v --registers $(CASES)/register_unknown.list --out $(CASES)/cones.tcl,^b0_cones: listed register u_counters.mark\[20\] is not in the netlist)
	@$(call edit,eco/b0/registers.txt,tests/cases/b0_registers_garbled.sed,$(CASES)/registers_garbled.list)
	@$(call expect_failure,registers_garbled,eco/b0_cones.py --netlist $(B0)/synth/fennec_l2s.v --registers $(CASES)/registers_garbled.list --out $(CASES)/cones.tcl,^b0_cones: .*unparsed line)
	@$(call expect_failure,netlist_missing,eco/b0_cones.py --netlist $(CASES)/no_such.v --registers eco/b0/registers.txt --out $(CASES)/cones.tcl,^b0_cones: .*no such file)
	@mkdir -p $(CASES)/changed_as_new
	@$(call edit,$(B0_ECO)/cones.tcl,tests/cases/b0_changed_as_new.sed,$(CASES)/changed_as_new/cones.tcl)
	@$(call expect_failure,changed_as_new,$(MAKE) --no-print-directory b0-eco-case B0_CASE=$(CASES)/changed_as_new,register faults.*new register u_ring_node.ring_out_data.* is in the start layout)
	@mkdir -p $(CASES)/classes
	@ln -sfn $(abspath $(ECO)/eco.odb) $(CASES)/classes/final.odb
	@ln -sfn $(abspath $(ECO)/eco.spef) $(CASES)/classes/final.spef
	@$(call expect_failure,classes_on_a0,$(MAKE) --no-print-directory b0-classes-case BUILD=$(CASES)/classes,path classes: 0 registers of u_req_in.demand)
	@echo "b0-cases: PASS (every bad input failed its check)"

# B0's path classes on eco-3, which has none of B0's registers
.PHONY: b0-classes-case
b0-classes-case: export KIT_DIR = $(KIT)
b0-classes-case: export REVISION = B0
b0-classes-case:
	$(call run_path_classes,final)

# the 800 MHz ECO on the cone data in B0_CASE
.PHONY: b0-eco-case
b0-eco-case:
	$(call run_b0_eco,$(B0_CASE),$(ECO)/eco.odb,$(B0)/synth/fennec_l2s.v,$(FUNC_SDC),)

# copy loops held by the other domain's reset
# The ports do not show this rule, and the sign-off bench may not reach inside the design, whose netlists and
# mutants are flattened. Runs of the B0 bench are therefore wrapped by a top that reads the loop toggles.
.PHONY: b0-loop-reset b0-bench-cases
B0_LOOP_RESET := $(B0)/loop_reset
B0_LOOP_RUNS := marks core_reset ring
B0_BENCH_FILES = $(addprefix $(B0_SRC)/,$(MACRO_MODELS) tb/l2s_tb_pkg.sv tb/fennec_l2s_tb.sv)

# $(1) folder, $(2) RTL files
define b0_loop_reset_setup
mkdir -p $(1)
printf '%s\n' $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(2) $(B0_BENCH_FILES) tests/loops/loop_reset_tb.sv > $(1)/files.f
endef

# $(1) folder, $(2) run
define b0_loop_reset_run
echo '+test=$(2) +period_ns=1.25' > $(1)/$(2).f; \
  $(call run_two_state,$(1)/files.f,loop_reset_tb,$(1)/build_$(2),$(1)/$(2).f,$(1)/$(2).log); \
  grep -q '^BENCH PASS' $(1)/$(2).log && grep -q '^loop reset: PASS' $(1)/$(2).log && ! grep -q '%Error' $(1)/$(2).log
endef

b0-loop-reset: $(B0_SRC)/applied
	@rm -rf $(B0_LOOP_RESET)
	@$(call b0_loop_reset_setup,$(B0_LOOP_RESET),$(B0_RTL_FILES))
	@$(foreach run,$(B0_LOOP_RUNS),$(call b0_loop_reset_run,$(B0_LOOP_RESET),$(run)) || \
	  { tail -30 $(B0_LOOP_RESET)/$(run).log; echo "b0-loop-reset: FAIL in run $(run)"; exit 1; }; \
	  echo "$(run): $$(grep '^loop reset:' $(B0_LOOP_RESET)/$(run).log)";)

# $(1) case, $(2) RTL file to edit, $(3) edit
define b0_bench_case
mkdir -p $(CASES)/$(1)/rtl
cp $(B0_RTL_FILES) $(CASES)/$(1)/rtl/
$(call edit,$(B0_SRC)/rtl/$(2),$(3),$(CASES)/$(1)/rtl/$(2))
$(call b0_loop_reset_setup,$(CASES)/$(1),$(patsubst $(B0_SRC)/rtl/%,$(CASES)/$(1)/rtl/%,$(B0_RTL_FILES)))
endef

# the ring node's core reset level, and then the counters unit's ring reset level, held high
b0-bench-cases: CASES := $(B0)/cases/bench
b0-bench-cases: $(B0_SRC)/applied
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call b0_bench_case,core_level_stuck,l2s_ring_node.sv,tests/cases/b0_core_level_stuck.sed)
	@$(call expect_failure,core_level_stuck,$(call b0_loop_reset_run,$(CASES)/core_level_stuck,marks); status=$$?; cat $(CASES)/core_level_stuck/marks.log; test $$status -eq 0,rst_core_n held low for 3 clk_ring cycles must reset the ring node.s half of the copy loops)
	@$(call b0_bench_case,ring_level_stuck,l2s_counters.sv,tests/cases/b0_ring_level_stuck.sed)
	@$(call expect_failure,ring_level_stuck,$(call b0_loop_reset_run,$(CASES)/ring_level_stuck,marks); status=$$?; cat $(CASES)/ring_level_stuck/marks.log; test $$status -eq 0,rst_ring_n held low for 3 clk_core cycles must reset the core.s half of the copy loops)
	@echo "b0-bench-cases: PASS (every bad input failed the loop reset check)"
