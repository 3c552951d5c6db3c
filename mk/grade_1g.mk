# 1 GHz grade: the stages of the layout in a build folder of their own, on the late kit from synthesis on
GRADE_1G := build/flow_1g
GRADE_1G_ENV = GRADE_TCL=flow/grade_1g.tcl KIT_DIR=$(KIT) SYNTH_LIBERTY_DIR=$(KIT)/lib/NLDM SYNTH_DONT_USE_FILE=$(KIT)/dont_use.txt
GRADE_1G_VARS = BUILD=$(GRADE_1G) FUNC_SDC=constraints/fennec_l2s_1g_func.sdc SHIFT_SDC=constraints/fennec_l2s_1g_shift.sdc STREAM_FLAVOURS="L R SL" \
  GRADE_DEPS="flow/grade_1g.tcl $(KIT)/inputs.sha256 $(KIT)/dont_use.txt"

.PHONY: synth-1g floorplan-1g place-1g cts-1g route-1g layout-1g handoff-1g

synth-1g floorplan-1g place-1g cts-1g route-1g layout-1g handoff-1g: kit
	$(GRADE_1G_ENV) $(MAKE) --no-print-directory $(@:-1g=) $(GRADE_1G_VARS)

# the grade's layout, its sign-off on the late kit and its own checks; route-11 is the frozen check's start
.PHONY: signoff-1g
signoff-1g: kit
	status=0; \
	$(MAKE) --no-print-directory layout-1g || status=1; \
	$(MAKE) --no-print-directory $(BUILD)/final.def || status=1; \
	signoff run signoff/fennec_l2s_1g.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_1g || status=1; \
	$(MAKE) --no-print-directory checks-1g || status=1; \
	exit $$status

path-classes-1g: kit
	$(GRADE_1G_ENV) $(MAKE) --no-print-directory path-classes $(GRADE_1G_VARS)

# the grade's own checks on its routed layout, which keeps release 1.0's outline, pins and supply straps (route-11)
GRADE_1G_CHECKS := build/checks_1g
GRADE_1G_DEF := $(GRADE_1G)/final.def
GRADE_1G_NETLIST := $(GRADE_1G)/final.v
GRADE_1G_LEF := $(GRADE_1G)/handoff/fennec_l2s.lef
GRADE_1G_LIMITS := signoff/fennec_l2s_1g.limits.toml
GRADE_1G_FLOORPLAN = --limits $(GRADE_1G_LIMITS) --grade flow/grade_1g.tcl --outline-from build/flow/final.def
GRADE_1G_CELLS = --limits $(GRADE_1G_LIMITS) --no-slvt-sequential
GRADE_1G_CHECK_VARS = CHECKS=$(GRADE_1G_CHECKS) CHECK_DEF=$(GRADE_1G_DEF) CHECK_NETLIST=$(GRADE_1G_NETLIST) \
  FLOORPLAN_OPTIONS="$(GRADE_1G_FLOORPLAN)" CELLS_OPTIONS="$(GRADE_1G_CELLS)"
BANNED_CHECK = eco/check_banned.py --banned $(KIT)/dont_use.txt
LEF_COMPARE = scripts/compare_lef.py --reference build/flow/handoff/fennec_l2s.lef

.PHONY: checks-1g check-banned-1g lef-compare-1g check-1g-cases

checks-1g: check-banned-1g
	$(MAKE) --no-print-directory check-floorplan check-cells scan-sim $(GRADE_1G_CHECK_VARS)

check-banned-1g:
	@mkdir -p $(GRADE_1G_CHECKS)
	@$(BANNED_CHECK) --netlist $(GRADE_1G_NETLIST) --def $(GRADE_1G_DEF) > $(GRADE_1G_CHECKS)/banned.txt 2>&1; \
	  status=$$?; cat $(GRADE_1G_CHECKS)/banned.txt; exit $$status

# the grade's LEF against the 800 MHz block's, so the chip can take either in the same spot
lef-compare-1g:
	@mkdir -p $(GRADE_1G_CHECKS)
	@$(LEF_COMPARE) --lef $(GRADE_1G_LEF) > $(GRADE_1G_CHECKS)/lef_compare.txt 2>&1; \
	  status=$$?; cat $(GRADE_1G_CHECKS)/lef_compare.txt; exit $$status

# bad inputs of the grade's checks, each of which must fail on the named line
# $(1) source, $(2) awk edit, $(3) result
define edit_awk
awk -f $(2) $(1) > $(3); if cmp -s $(1) $(3); then echo "$(2) changed nothing in $(1)"; exit 1; fi
endef

FLOORPLAN_1G = scripts/check_floorplan --netlist $(GRADE_1G_NETLIST) $(GRADE_1G_FLOORPLAN)
CELLS_1G = scripts/check_cells $(GRADE_1G_CELLS)

check-1g-cases: CASES := $(GRADE_1G_CHECKS)/cases
check-1g-cases: $(CHECKS)/cells/models.f
	@test -s $(GRADE_1G_LEF) || { echo "check-1g-cases: no $(GRADE_1G_LEF), make handoff-1g first"; exit 1; }
	@rm -rf $(CASES) && mkdir -p $(CASES)

	@$(call edit_awk,$(GRADE_1G_DEF),tests/cases/eco_pin_moved.awk,$(CASES)/pin_moved.def)
	@$(call expect_failure,pin_moved,$(FLOORPLAN_1G) --def $(CASES)/pin_moved.def,^pins as reference .*FAIL)
	@$(call edit,$(GRADE_1G_DEF),tests/cases/pins_swapped.sed,$(CASES)/pins_swapped.def)
	@$(call expect_failure,pins_swapped,$(FLOORPLAN_1G) --def $(CASES)/pins_swapped.def,^pin order as reference .*FAIL)
	@$(call edit_awk,$(GRADE_1G_DEF),tests/cases/grade_strap_moved.awk,$(CASES)/strap_moved.def)
	@$(call expect_failure,strap_moved,$(FLOORPLAN_1G) --def $(CASES)/strap_moved.def,^supply pins as reference .*FAIL)
	@grep -E '^M9 straps as reference .*FAIL' $(CASES)/strap_moved.txt || { echo "case strap_moved: no strap fault"; exit 1; }
	@$(call edit_awk,$(GRADE_1G_DEF),tests/cases/eco_die_grown.awk,$(CASES)/die_grown.def)
	@$(call expect_failure,die_grown,$(FLOORPLAN_1G) --def $(CASES)/die_grown.def,^die   +.*FAIL)
	@grep -E '^die area .*FAIL' $(CASES)/die_grown.txt || { echo "case die_grown: no die-area fault"; exit 1; }
	@awk -f tests/cases/grade_row_dropped.awk $(GRADE_1G_DEF) $(GRADE_1G_DEF) > $(CASES)/row_dropped.def
	@$(call expect_failure,row_dropped,$(FLOORPLAN_1G) --def $(CASES)/row_dropped.def,^core   +.*FAIL)
	@$(call edit,flow/grade_1g.tcl,tests/cases/grade_core_size.sed,$(CASES)/core_size.tcl)
	@$(call expect_failure,core_size,$(FLOORPLAN_1G) --def $(GRADE_1G_DEF) --grade $(CASES)/core_size.tcl,^core size setting .*FAIL)
	@$(call edit_awk,$(GRADE_1G_DEF),tests/cases/grade_macro_outside.awk,$(CASES)/macro_outside.def)
	@$(call expect_failure,macro_outside,$(FLOORPLAN_1G) --def $(CASES)/macro_outside.def,^macros in core .*FAIL)
	@$(call edit_awk,$(GRADE_1G_DEF),tests/cases/grade_macro_overlap.awk,$(CASES)/macro_overlap.def)
	@$(call expect_failure,macro_overlap,$(FLOORPLAN_1G) --def $(CASES)/macro_overlap.def,^macro overlaps .*FAIL)
	@$(call edit,$(GRADE_1G_DEF),tests/cases/def_cut_short.sed,$(CASES)/def_cut_short.def)
	@$(call expect_failure,def_cut_short,$(FLOORPLAN_1G) --def $(CASES)/def_cut_short.def,FAIL \(input could not be read\))
	@$(call expect_failure,outline_missing,$(FLOORPLAN_1G) --def $(GRADE_1G_DEF) --outline-from $(CASES)/no_such.def,FAIL \(input could not be read\))
	@$(call edit,$(GRADE_1G_LIMITS),tests/cases/grade_die_goal_dropped.sed,$(CASES)/die_goal_dropped.toml)
	@$(call expect_failure,die_goal_dropped,$(FLOORPLAN_1G) --def $(GRADE_1G_DEF) --limits $(CASES)/die_goal_dropped.toml,FAIL \(input could not be read\))

	@$(call edit_awk,$(GRADE_1G_DEF),tests/cases/grade_slvt_share.awk,$(CASES)/slvt_share.def)
	@$(call expect_failure,slvt_share,$(CELLS_1G) --def $(CASES)/slvt_share.def,^SLVT cells .*FAIL)
	@$(call edit,$(GRADE_1G_DEF),tests/cases/grade_slvt_flop.sed,$(CASES)/slvt_flop.def)
	@$(call expect_failure,slvt_flop,$(CELLS_1G) --def $(CASES)/slvt_flop.def,^SLVT flops.* FAIL)

	@$(call edit,$(GRADE_1G_NETLIST),tests/cases/grade_slvt_flop.sed,$(CASES)/slvt_flop.v)
	@$(call expect_failure,banned_slvt_flop,$(BANNED_CHECK) --netlist $(CASES)/slvt_flop.v --def $(GRADE_1G_DEF),^netlist: 1 instances of the banned cell SDFHx1_ASAP7_75t_SL)
	@$(call edit,$(GRADE_1G_DEF),tests/cases/eco_banned_cell.sed,$(CASES)/banned_cell.def)
	@$(call expect_failure,banned_aoi,$(BANNED_CHECK) --netlist $(GRADE_1G_NETLIST) --def $(CASES)/banned_cell.def,^DEF: 1 instances of the banned cell AOI21xp33_ASAP7_75t_R)
	@$(call expect_failure,banned_list_missing,eco/check_banned.py --banned $(CASES)/no_such.txt --netlist $(GRADE_1G_NETLIST) --def $(GRADE_1G_DEF),^check_banned: .*No such file)

	@$(call edit,$(GRADE_1G_NETLIST),tests/cases/chain_broken.sed,$(CASES)/chain_broken.v)
	@$(call scan_setup,$(CASES)/scan_chain_broken,$(CASES)/chain_broken.v,$(GRADE_1G_NETLIST))
	@$(call expect_failure,scan_chain_broken,$(call run_simulation,$(CASES)/scan_chain_broken/files.f,scan_shift_tb,$(CASES)/scan_chain_broken/sim.log); cat $(CASES)/scan_chain_broken/sim.log; grep -q "^scan shift: PASS" $(CASES)/scan_chain_broken/sim.log,^ +[0-9]+ .*FAIL$$|^scan shift: FAIL)

	@$(call edit_awk,$(GRADE_1G_LEF),tests/cases/lef_pin_moved.awk,$(CASES)/pin_moved.lef)
	@$(call expect_failure,lef_pin_moved,$(LEF_COMPARE) --lef $(CASES)/pin_moved.lef,^pin clk_core: .*not in the reference)
	@$(call edit_awk,$(GRADE_1G_LEF),tests/cases/lef_size_grown.awk,$(CASES)/size_grown.lef)
	@$(call expect_failure,lef_size_grown,$(LEF_COMPARE) --lef $(CASES)/size_grown.lef,^macro fennec_l2s SIZE: 342.766 BY 215.19)
	@$(call edit,$(GRADE_1G_LEF),tests/cases/lef_cut_short.sed,$(CASES)/cut_short.lef)
	@$(call expect_failure,lef_cut_short,$(LEF_COMPARE) --lef $(CASES)/cut_short.lef,FAIL \(input could not be read\))
	@$(call expect_failure,lef_missing,$(LEF_COMPARE) --lef $(CASES)/no_such.lef,FAIL \(input could not be read\))
	@echo "check-1g-cases: PASS (every bad input failed its check)"

# the README's picture of the grade's routed layout
doc/images/fennec_l2s_1g.png: $(GRADE_1G)/final.def flow/image.tcl
	@mkdir -p $(@D)
	RESOLUTION=0.6 $(call run_picture,$(GRADE_1G)/final.def,$(GRADE_1G)/readme.png)
	cp $(GRADE_1G)/readme.png $@
