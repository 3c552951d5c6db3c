# revision B0: sign-off, own checks and hand-off views of both B0 layouts
B0_CHECKS := build/checks_b0
B0_CHECKS_1G := build/checks_1g_b0
B0_LIMITS := signoff/fennec_l2s.limits.toml
B0_HANDOFF_VIEWS = $(HANDOFF_VIEWS) final.gds final.spef

.PHONY: b0-signoff b0-signoff-1g b0-own-checks b0-own-checks-1g b0-handoff b0-handoff-1g b0-lef-compare b0-lef-compare-1g

# each B0 level: its ECO, its sign-off and the project's own checks, with one exit status
b0-signoff: kit
	status=0; \
	$(MAKE) --no-print-directory b0-eco || status=1; \
	signoff run signoff/fennec_l2s_b0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_b0 || status=1; \
	$(MAKE) --no-print-directory b0-own-checks || status=1; \
	exit $$status

b0-signoff-1g: kit
	status=0; \
	$(MAKE) --no-print-directory b0-eco-1g || status=1; \
	signoff run signoff/fennec_l2s_1g_b0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_1g_b0 || status=1; \
	$(MAKE) --no-print-directory b0-own-checks-1g || status=1; \
	exit $$status

# the frozen check's exceptions of each B0 layout, committed beside its sign-off and written from its change list
B0_FROZEN := signoff/fennec_l2s_b0.frozen.toml
B0_FROZEN_1G := signoff/fennec_l2s_1g_b0.frozen.toml
B0_FROZEN_SCRIPT = eco/b0_frozen.py --registers eco/b0/registers.txt --target b0-frozen

.PHONY: b0-frozen b0-frozen-check b0-frozen-check-1g b0-frozen-cases

b0-frozen: $(B0_ECO)/final.def $(B0_ECO_1G)/final.def
	$(B0_FROZEN_SCRIPT) --changes $(B0_ECO)/b0_changes.rpt --out $(B0_FROZEN)
	$(B0_FROZEN_SCRIPT) --changes $(B0_ECO_1G)/b0_changes.rpt --out $(B0_FROZEN_1G)

# $(1) ECO folder, $(2) committed exceptions, $(3) checks folder
define b0_frozen_check
@mkdir -p $(3)
$(B0_FROZEN_SCRIPT) --changes $(1)/b0_changes.rpt --out $(3)/frozen.toml
@cmp -s $(3)/frozen.toml $(2) || { echo "b0 frozen: $(2) differs from this ECO's changes (make b0-frozen)"; exit 1; }
@echo "b0 frozen: the committed exceptions list every new flop and removed cell"
endef

b0-frozen-check: $(B0_ECO)/final.def
	$(call b0_frozen_check,$(B0_ECO),$(B0_FROZEN),$(B0_CHECKS))

b0-frozen-check-1g: $(B0_ECO_1G)/final.def
	$(call b0_frozen_check,$(B0_ECO_1G),$(B0_FROZEN_1G),$(B0_CHECKS_1G))

# the exceptions' script and check must fail on a moved start cell, a flop that no list names, a garbled line
# and a stale list
b0-frozen-cases: CASES := $(B0)/cases/frozen
b0-frozen-cases: $(B0_ECO)/final.def
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call edit,$(B0_ECO)/b0_changes.rpt,tests/cases/b0_start_cell_moved.sed,$(CASES)/moved.rpt)
	@$(call expect_failure,moved,$(B0_FROZEN_SCRIPT) --changes $(CASES)/moved.rpt --out $(CASES)/moved.toml,^b0 frozen: FAIL .start cell .* moved)
	@$(call edit,$(B0_ECO)/b0_changes.rpt,tests/cases/b0_flop_unlisted.sed,$(CASES)/unlisted.rpt)
	@$(call expect_failure,unlisted,$(B0_FROZEN_SCRIPT) --changes $(CASES)/unlisted.rpt --out $(CASES)/unlisted.toml,^b0 frozen: FAIL .added flop .* is not a new register)
	@$(call edit,$(B0_ECO)/b0_changes.rpt,tests/cases/eco_changes_garbled.sed,$(CASES)/garbled.rpt)
	@$(call expect_failure,garbled,$(B0_FROZEN_SCRIPT) --changes $(CASES)/garbled.rpt --out $(CASES)/garbled.toml,^b0 frozen: FAIL .*cannot read)
	@$(call edit,$(B0_FROZEN),tests/cases/eco_moved_stale.sed,$(CASES)/stale.toml)
	@$(call expect_failure,stale,$(MAKE) --no-print-directory b0-frozen-check B0_FROZEN=$(CASES)/stale.toml B0_CHECKS=$(CASES)/stale,^b0 frozen: .* differs)
	@echo "b0-frozen-cases: PASS (every bad input failed)"

# the frozen exceptions, no banned cell, the start's outline, pins and macros, scan shift through all 16
# chains, the floorplan targets, the SLVT share with no SLVT register, the LEF against A0's, the spare groups
# and the base's digest
b0-own-checks: b0-checks b0-handoff
	status=0; \
	$(MAKE) --no-print-directory b0-frozen-check || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-cells CHECKS=$(B0_CHECKS) CHECK_DEF=$(B0_ECO)/final.def \
	  CHECK_NETLIST=$(B0_ECO)/final.v CELLS_OPTIONS="--limits $(B0_LIMITS) --no-slvt-sequential" || status=1; \
	$(MAKE) --no-print-directory b0-lef-compare || status=1; \
	$(MAKE) --no-print-directory b0-spares-check b0-digest-compare || status=1; \
	exit $$status

b0-own-checks-1g: b0-checks-1g b0-handoff-1g
	status=0; \
	$(MAKE) --no-print-directory b0-frozen-check-1g || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-cells $(GRADE_1G_CHECK_VARS) CHECKS=$(B0_CHECKS_1G) \
	  CHECK_DEF=$(B0_ECO_1G)/final.def CHECK_NETLIST=$(B0_ECO_1G)/final.v || status=1; \
	$(MAKE) --no-print-directory b0-lef-compare-1g || status=1; \
	$(MAKE) --no-print-directory b0-spares-check-1g b0-digest-compare-1g || status=1; \
	exit $$status

# each B0 layout must keep A0's footprint and pins
$(BUILD)/handoff/fennec_l2s.lef: $(BUILD)/final.def
	$(MAKE) --no-print-directory handoff

b0-lef-compare: $(BUILD)/handoff/fennec_l2s.lef
	@mkdir -p $(B0_CHECKS)
	@$(LEF_COMPARE) --lef $(B0_ECO)/handoff/fennec_l2s.lef > $(B0_CHECKS)/lef_compare.txt 2>&1; \
	  status=$$?; cat $(B0_CHECKS)/lef_compare.txt; exit $$status

b0-lef-compare-1g: $(BUILD)/handoff/fennec_l2s.lef
	@mkdir -p $(B0_CHECKS_1G)
	@$(LEF_COMPARE) --lef $(B0_ECO_1G)/handoff/fennec_l2s.lef > $(B0_CHECKS_1G)/lef_compare.txt 2>&1; \
	  status=$$?; cat $(B0_CHECKS_1G)/lef_compare.txt; exit $$status

# hand-off views: GDS, LEF, Liberty at SS, TT and FF on the late kit, netlist, SPEF and both modes' constraints
b0-handoff: $(B0_ECO)/final.gds flow/handoff.tcl eco/kit_liberty.tcl
	$(call run_b0_handoff,$(B0_ECO),$(B0)/synth/fennec_l2s.v,$(FUNC_SDC),$(SHIFT_SDC),)
	cp $(B0_ECO)/final.gds $(B0_ECO)/final.spef $(B0_ECO)/handoff/
	@for view in $(B0_HANDOFF_VIEWS); do test -s $(B0_ECO)/handoff/$$view || { echo "b0-handoff: no $$view written"; exit 1; }; done
	ls $(B0_ECO)/handoff

b0-handoff-1g: $(B0_ECO_1G)/final.gds flow/handoff.tcl eco/kit_liberty.tcl
	$(call run_b0_handoff,$(B0_ECO_1G),$(B0_1G)/synth/fennec_l2s.v,constraints/fennec_l2s_1g_func.sdc,constraints/fennec_l2s_1g_shift.sdc,flow/grade_1g.tcl)
	cp $(B0_ECO_1G)/final.gds $(B0_ECO_1G)/final.spef $(B0_ECO_1G)/handoff/
	@for view in $(B0_HANDOFF_VIEWS); do test -s $(B0_ECO_1G)/handoff/$$view || { echo "b0-handoff-1g: no $$view written"; exit 1; }; done
	ls $(B0_ECO_1G)/handoff
