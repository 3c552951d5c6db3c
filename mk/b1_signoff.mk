# revision B1: checks, sign-off and hand-off views of both B1 layouts
B1_CHECKS := build/checks_b1
B1_CHECKS_1G := build/checks_1g_b1

.PHONY: b1-checks b1-checks-1g b1-signoff b1-signoff-1g b1-own-checks b1-own-checks-1g b1-handoff b1-handoff-1g \
  b1-lef-compare b1-lef-compare-1g b1-frozen b1-frozen-check b1-frozen-check-1g b1-path-classes b1-path-classes-1g \
  b1-net-changes b1-net-changes-1g

# no banned cell, the base's outline, pins and macros, and scan shift through every chain at its new length
# $(1) ECO folder, $(2) base folder, $(3) checks folder
define b1_check_rules
$(1)/checks/passed: $(1)/final.def
	@mkdir -p $(1)/checks
	eco/check_banned.py --banned $(KIT)/dont_use.txt --netlist $(1)/final.v --def $(1)/final.def
	eco/check_unchanged.py --start $(2)/final.def --eco $(1)/final.def
	scripts/scan_expect --netlist $(2)/final.v --output $(1)/checks/base_chains.f > $(1)/checks/base_chains.txt
	scripts/scan_expect --netlist $(1)/final.v --output $(1)/checks/chains.f > $(1)/checks/chains.txt
	@echo "b1 chain lengths, base and B1:"; paste $(1)/checks/base_chains.txt $(1)/checks/chains.txt
	$(MAKE) --no-print-directory scan-sim CHECKS=$(1)/checks SCAN_NETLIST=$(1)/final.v
	touch $$@
endef
$(eval $(call b1_check_rules,$(B1_ECO),$(B0_ECO)))
$(eval $(call b1_check_rules,$(B1_ECO_1G),$(B0_ECO_1G)))

b1-checks: $(B1_ECO)/checks/passed
b1-checks-1g: $(B1_ECO_1G)/checks/passed

# each B1 level: its ECO, its sign-off and the project's own checks, with one exit status
b1-signoff: kit
	status=0; \
	$(MAKE) --no-print-directory b1-eco || status=1; \
	signoff run signoff/fennec_l2s_b1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_b1 || status=1; \
	$(MAKE) --no-print-directory b1-own-checks || status=1; \
	exit $$status

b1-signoff-1g: kit
	status=0; \
	$(MAKE) --no-print-directory b1-eco-1g || status=1; \
	signoff run signoff/fennec_l2s_1g_b1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_1g_b1 || status=1; \
	$(MAKE) --no-print-directory b1-own-checks-1g || status=1; \
	exit $$status

# the frozen check's exceptions of each B1 layout, committed beside its sign-off and written from its reports
B1_FROZEN := signoff/fennec_l2s_b1.frozen.toml
B1_FROZEN_1G := signoff/fennec_l2s_1g_b1.frozen.toml
B1_FROZEN_SCRIPT = eco/b1_frozen.py --target b1-frozen

b1-frozen: $(B1_ECO)/final.def $(B1_ECO_1G)/final.def
	$(B1_FROZEN_SCRIPT) --spares $(B1_ECO)/b1_spares.rpt --upper $(B1_ECO)/b1_upper.txt --out $(B1_FROZEN)
	$(B1_FROZEN_SCRIPT) --spares $(B1_ECO_1G)/b1_spares.rpt --upper $(B1_ECO_1G)/b1_upper.txt --out $(B1_FROZEN_1G)

# $(1) ECO folder, $(2) committed exceptions, $(3) checks folder
define b1_frozen_check
@mkdir -p $(3)
$(B1_FROZEN_SCRIPT) --spares $(1)/b1_spares.rpt --upper $(1)/b1_upper.txt --out $(3)/frozen.toml
@cmp -s $(3)/frozen.toml $(2) || { echo "b1 frozen: $(2) differs from this ECO's reports (make b1-frozen)"; exit 1; }
@echo "b1 frozen: the committed exceptions list every used spare flop and every net rewired above M4"
endef

b1-frozen-check: $(B1_ECO)/final.def
	$(call b1_frozen_check,$(B1_ECO),$(B1_FROZEN),$(B1_CHECKS))

b1-frozen-check-1g: $(B1_ECO_1G)/final.def
	$(call b1_frozen_check,$(B1_ECO_1G),$(B1_FROZEN_1G),$(B1_CHECKS_1G))

# the frozen exceptions, the path class budgets, no banned cell, the base's outline, pins and macros, scan shift
# through all 16 chains, the floorplan targets, the SLVT share with no SLVT register, and the LEF against A0's
b1-own-checks: b1-checks b1-handoff
	status=0; \
	$(MAKE) --no-print-directory b1-frozen-check b1-path-classes || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-cells CHECKS=$(B1_CHECKS) CHECK_DEF=$(B1_ECO)/final.def \
	  CHECK_NETLIST=$(B1_ECO)/final.v CELLS_OPTIONS="--limits $(B0_LIMITS) --no-slvt-sequential" || status=1; \
	$(MAKE) --no-print-directory b1-lef-compare || status=1; \
	exit $$status

b1-own-checks-1g: b1-checks-1g b1-handoff-1g
	status=0; \
	$(MAKE) --no-print-directory b1-frozen-check-1g b1-path-classes-1g || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-cells $(GRADE_1G_CHECK_VARS) CHECKS=$(B1_CHECKS_1G) \
	  CHECK_DEF=$(B1_ECO_1G)/final.def CHECK_NETLIST=$(B1_ECO_1G)/final.v || status=1; \
	$(MAKE) --no-print-directory b1-lef-compare-1g || status=1; \
	exit $$status

b1-lef-compare: b1-handoff
	@mkdir -p $(B1_CHECKS)
	@$(LEF_COMPARE) --lef $(B1_ECO)/handoff/fennec_l2s.lef > $(B1_CHECKS)/lef_compare.txt 2>&1; \
	  status=$$?; cat $(B1_CHECKS)/lef_compare.txt; exit $$status

b1-lef-compare-1g: b1-handoff-1g
	@mkdir -p $(B1_CHECKS_1G)
	@$(LEF_COMPARE) --lef $(B1_ECO_1G)/handoff/fennec_l2s.lef > $(B1_CHECKS_1G)/lef_compare.txt 2>&1; \
	  status=$$?; cat $(B1_CHECKS_1G)/lef_compare.txt; exit $$status

# hand-off views: GDS, LEF, Liberty at SS, TT and FF on the late kit, netlist, SPEF and both modes' constraints
b1-handoff: $(B1_ECO)/final.gds flow/handoff.tcl eco/kit_liberty.tcl
	$(call run_b0_handoff,$(B1_ECO),$(B1)/synth/fennec_l2s.v,$(FUNC_SDC),$(SHIFT_SDC),)
	cp $(B1_ECO)/final.gds $(B1_ECO)/final.spef $(B1_ECO)/handoff/
	@for view in $(B0_HANDOFF_VIEWS); do test -s $(B1_ECO)/handoff/$$view || { echo "b1-handoff: no $$view written"; exit 1; }; done
	ls $(B1_ECO)/handoff

b1-handoff-1g: $(B1_ECO_1G)/final.gds flow/handoff.tcl eco/kit_liberty.tcl
	$(call run_b0_handoff,$(B1_ECO_1G),$(B1_1G)/synth/fennec_l2s.v,constraints/fennec_l2s_1g_func.sdc,constraints/fennec_l2s_1g_shift.sdc,flow/grade_1g.tcl)
	cp $(B1_ECO_1G)/final.gds $(B1_ECO_1G)/final.spef $(B1_ECO_1G)/handoff/
	@for view in $(B0_HANDOFF_VIEWS); do test -s $(B1_ECO_1G)/handoff/$$view || { echo "b1-handoff-1g: no $$view written"; exit 1; }; done
	ls $(B1_ECO_1G)/handoff

# setup and hold slack by path class on the base and on the B1 layout, and the ECO's budgets on them
# $(1) ECO folder, $(2) base folder, $(3) constraints, $(4) grade settings
define b1_class_rules
$(1)/start/classes_setup.log $(1)/start/classes_hold.log $(1)/classes_setup.log $(1)/classes_hold.log: export KIT_DIR = $(KIT)
$(1)/start/classes_setup.log $(1)/start/classes_hold.log $(1)/classes_setup.log $(1)/classes_hold.log: export GRADE_TCL = $(4)
$(1)/start/classes_setup.log $(1)/start/classes_hold.log $(1)/classes_setup.log $(1)/classes_hold.log: FUNC_SDC = $(3)
$(1)/start/classes_setup.log $(1)/start/classes_hold.log $(1)/classes_setup.log $(1)/classes_hold.log: export CLASS_DETAIL = memory_outputs
$(1)/start/classes_setup.log $(1)/start/classes_hold.log: export REVISION = B0
$(1)/start/classes_setup.log $(1)/start/classes_hold.log: BUILD = $(1)/start
$(1)/classes_setup.log $(1)/classes_hold.log: export REVISION = B1
$(1)/classes_setup.log $(1)/classes_hold.log: BUILD = $(1)

$(1)/start/classes_%.log: $(2)/final.def flow/path_classes.tcl
	@mkdir -p $(1)/start
	ln -sfn $$(abspath $(2)/final.odb) $(1)/start/final.odb
	ln -sfn $$(abspath $(2)/final.spef) $(1)/start/final.spef
	$$(call run_b1_classes,$$*)

$(1)/classes_%.log: $(1)/final.def flow/path_classes.tcl
	$$(call run_b1_classes,$$*)

$(1)/class_budget.txt: $(1)/start/classes_setup.log $(1)/start/classes_hold.log $(1)/classes_setup.log \
  $(1)/classes_hold.log scripts/class_budget.py
	scripts/class_budget.py --before-setup $(1)/start/classes_setup.log --before-hold $(1)/start/classes_hold.log \
	  --after-setup $(1)/classes_setup.log --after-hold $(1)/classes_hold.log --changed $(1)/b1_finish.log --out $$@
endef
$(eval $(call b1_class_rules,$(B1_ECO),$(B0_ECO),$(FUNC_SDC),))
$(eval $(call b1_class_rules,$(B1_ECO_1G),$(B0_ECO_1G),constraints/fennec_l2s_1g_func.sdc,flow/grade_1g.tcl))

b1-path-classes: $(B1_ECO)/class_budget.txt
b1-path-classes-1g: $(B1_ECO_1G)/class_budget.txt

# nets added and rewired against each base, with the layers whose shapes changed
b1-net-changes: $(B1_ECO)/net_changes.txt
b1-net-changes-1g: $(B1_ECO_1G)/net_changes.txt
$(B1_ECO)/net_changes.txt: $(B1_ECO)/final.def scripts/net_changes.py
	scripts/net_changes.py --start $(B0_ECO)/final.def --final $< --out $@
$(B1_ECO_1G)/net_changes.txt: $(B1_ECO_1G)/final.def scripts/net_changes.py
	scripts/net_changes.py --start $(B0_ECO_1G)/final.def --final $< --out $@

# bad inputs of the ECO's own checks: a class past its setup allowance, a stale exception list, a touched net that
# no DEF holds, and a patch of a netlist against itself
.PHONY: b1-cases
b1-cases: CASES := $(B1)/cases
b1-cases: $(B1_ECO)/class_budget.txt
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call edit_awk,$(B1_ECO)/classes_setup.log,tests/cases/b1_class_setup_lost.awk,$(CASES)/classes_setup.log)
	@$(call expect_failure,class_setup_lost,scripts/class_budget.py --before-setup $(B1_ECO)/start/classes_setup.log \
	  --before-hold $(B1_ECO)/start/classes_hold.log --after-setup $(CASES)/classes_setup.log \
	  --after-hold $(B1_ECO)/classes_hold.log --changed $(B1_ECO)/b1_finish.log --out $(CASES)/budget.txt,^memory_outputs +setup .*MISSED)
	@$(call edit_awk,$(B1_FROZEN),tests/cases/b1_frozen_stale.awk,$(CASES)/stale.toml)
	@$(call expect_failure,frozen_stale,$(MAKE) --no-print-directory b1-frozen-check B1_FROZEN=$(CASES)/stale.toml B1_CHECKS=$(CASES)/stale,^b1 frozen: .* differs)
	@$(call edit,$(B1_ECO)/touched.txt,tests/cases/b1_touched_unknown.sed,$(CASES)/touched.txt)
	@$(call expect_failure,touched_unknown,eco/b1_splice.py --patched $(B1_ECO)/patched.def --routed $(B1_ECO)/routed_touched.def \
	  --touched $(CASES)/touched.txt --out $(CASES)/final.def,touched net b1_no_such_net is not in the patched DEF)
	@$(call expect_failure,no_change,eco/b1_patch.py --old $(B0)/synth/fennec_l2s.v --new $(B0)/synth/fennec_l2s.v \
	  --base $(B0_ECO)/final.v --base-def $(B0_ECO)/final.def --liberty $(B1_LIBERTY) --out $(CASES)/patch,^b1_patch: FAIL no register changed)
	@echo "b1-cases: PASS (every bad input failed its check)"
