# revision C0: checks, sign-off and hand-off views of both C0 layouts
C0_CHECKS := build/checks_c0
C0_CHECKS_1G := build/checks_1g_c0
C0_FLOORPLAN = --limits signoff/fennec_l2s.limits.toml --grade flow/c0_800.tcl --outline-from build/flow/final.def
C0_CELLS = --limits signoff/fennec_l2s.limits.toml --no-slvt-sequential

.PHONY: c0-checks c0-checks-1g c0-signoff c0-signoff-1g c0-own-checks c0-own-checks-1g c0-lef-compare c0-lef-compare-1g \
  c0-spares-check c0-spares-check-1g

# no banned cell, route-11's outline, pins and macro places, and scan shift through every chain
# $(1) layout folder, $(2) route folder
define c0_check_rules
$(1)/checks/passed: $(1)/final.def build/flow/final.def
	@mkdir -p $(1)/checks
	eco/check_banned.py --banned $(KIT)/dont_use.txt --netlist $(1)/final.v --def $(1)/final.def
	eco/check_unchanged.py --start build/flow/final.def --eco $(1)/final.def
	$(MAKE) --no-print-directory scan-sim CHECKS=$(1)/checks SCAN_NETLIST=$(1)/final.v
	touch $$@
endef
$(eval $(call c0_check_rules,$(LAYOUT_C0),$(C0_ROUTE)))
$(eval $(call c0_check_rules,$(LAYOUT_C0_1G),$(C0_ROUTE_1G)))

c0-checks: $(LAYOUT_C0)/checks/passed
c0-checks-1g: $(LAYOUT_C0_1G)/checks/passed

# each C0 level: its layout, its sign-off and the project's own checks, with one exit status
c0-signoff: kit
	status=0; \
	$(MAKE) --no-print-directory layout-c0 || status=1; \
	signoff run signoff/fennec_l2s_c0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_c0 || status=1; \
	$(MAKE) --no-print-directory c0-own-checks || status=1; \
	exit $$status

c0-signoff-1g: kit
	status=0; \
	$(MAKE) --no-print-directory layout-c0-1g || status=1; \
	signoff run signoff/fennec_l2s_1g_c0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_1g_c0 || status=1; \
	$(MAKE) --no-print-directory c0-own-checks-1g || status=1; \
	exit $$status

# the floorplan and cell rules, the LEF against A0's, the spare groups and, on the RTL, the copy loops' reset rule
c0-own-checks: c0-checks handoff-c0
	status=0; \
	$(MAKE) --no-print-directory check-floorplan check-cells CHECKS=$(C0_CHECKS) CHECK_DEF=$(LAYOUT_C0)/final.def \
	  CHECK_NETLIST=$(LAYOUT_C0)/final.v FLOORPLAN_OPTIONS="$(C0_FLOORPLAN)" CELLS_OPTIONS="$(C0_CELLS)" || status=1; \
	$(MAKE) --no-print-directory c0-lef-compare || status=1; \
	$(MAKE) --no-print-directory c0-spares-check || status=1; \
	$(MAKE) --no-print-directory c0-loop-reset || status=1; \
	exit $$status

c0-own-checks-1g: c0-checks-1g handoff-c0-1g
	status=0; \
	$(MAKE) --no-print-directory check-floorplan check-cells $(GRADE_1G_CHECK_VARS) CHECKS=$(C0_CHECKS_1G) \
	  CHECK_DEF=$(LAYOUT_C0_1G)/final.def CHECK_NETLIST=$(LAYOUT_C0_1G)/final.v || status=1; \
	$(MAKE) --no-print-directory c0-lef-compare-1g || status=1; \
	$(MAKE) --no-print-directory c0-spares-check-1g || status=1; \
	exit $$status

# each C0 layout must keep A0's footprint and pins
c0-lef-compare: $(BUILD)/handoff/fennec_l2s.lef
	@mkdir -p $(C0_CHECKS)
	@$(LEF_COMPARE) --lef $(LAYOUT_C0)/handoff/fennec_l2s.lef > $(C0_CHECKS)/lef_compare.txt 2>&1; \
	  status=$$?; cat $(C0_CHECKS)/lef_compare.txt; exit $$status

c0-lef-compare-1g: $(BUILD)/handoff/fennec_l2s.lef
	@mkdir -p $(C0_CHECKS_1G)
	@$(LEF_COMPARE) --lef $(LAYOUT_C0_1G)/handoff/fennec_l2s.lef > $(C0_CHECKS_1G)/lef_compare.txt 2>&1; \
	  status=$$?; cat $(C0_CHECKS_1G)/lef_compare.txt; exit $$status

c0-spares-check: $(LAYOUT_C0)/final.def scripts/check_spares.py eco/b0/spares.txt
	$(call spare_check,$<,$(C0_CHECKS))

c0-spares-check-1g: $(LAYOUT_C0_1G)/final.def scripts/check_spares.py eco/b0/spares.txt
	$(call spare_check,$<,$(C0_CHECKS_1G))

# copy loops held by the other domain's reset, as make b1-loop-reset checks them, over runs of C0's bench
.PHONY: c0-loop-reset
C0_LOOP_RESET := $(C0)/loop_reset
C0_BENCH_FILES = $(addprefix $(C0_SRC)/,$(MACRO_MODELS) tb/l2s_tb_pkg.sv tb/fennec_l2s_tb.sv)

c0-loop-reset: $(C0_SRC)/applied
	@rm -rf $(C0_LOOP_RESET)
	@mkdir -p $(C0_LOOP_RESET)
	@printf '%s\n' $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(C0_RTL_FILES) $(C0_BENCH_FILES) tests/loops/loop_reset_tb.sv \
	  > $(C0_LOOP_RESET)/files.f
	@$(foreach run,$(B1_LOOP_RUNS),$(call b0_loop_reset_run,$(C0_LOOP_RESET),$(run)) || \
	  { tail -30 $(C0_LOOP_RESET)/$(run).log; echo "c0-loop-reset: FAIL in run $(run)"; exit 1; }; \
	  echo "$(run): $$(grep '^loop reset:' $(C0_LOOP_RESET)/$(run).log)";)
