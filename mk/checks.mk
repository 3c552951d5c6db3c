CHECKS := build/checks
CHECK_THREADS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_DEF ?= build/flow/placed.def
CHECK_NETLIST ?= build/flow/placed.v
SCAN_NETLIST ?= $(CHECK_NETLIST)
XCHECK_RTL ?= $(RTL_FILES)
# a grade's limits, settings and frozen outline
FLOORPLAN_OPTIONS ?=
CELLS_OPTIONS ?=
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := tb/macros/fakeram7_256x256.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_64x64.sv

export PLATFORM_DIR

include tools/checks.mk

.PHONY: checks check-floorplan check-cells scan-sim scan-sim-two-state xcheck check-cases hold-classes hold-classes-cases

checks: check-floorplan check-cells scan-sim xcheck

# layout checks
check-floorplan:
	@mkdir -p $(CHECKS)
	@scripts/check_floorplan --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) $(FLOORPLAN_OPTIONS) > $(CHECKS)/floorplan.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/floorplan.txt; exit $$status

check-cells:
	@mkdir -p $(CHECKS)
	@scripts/check_cells --def $(CHECK_DEF) $(CELLS_OPTIONS) > $(CHECKS)/cells.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/cells.txt; exit $$status

# hold cells of the routed layout by the endpoint they protect, and the stage that placed them
HOLD_BUILD ?= build/flow
HOLD_CLASSES = scripts/hold_classes.py --def $(HOLD_BUILD)/final.def --netlist $(HOLD_BUILD)/final.v

hold-classes:
	@mkdir -p $(CHECKS)
	@$(HOLD_CLASSES) --stage cts=$(HOLD_BUILD)/cts.def --stage groute=$(HOLD_BUILD)/grouted.def --report $(CHECKS)/hold_classes.txt

hold-classes-cases:
	@rm -rf $(CASES)/hold && mkdir -p $(CASES)/hold
	@$(call edit,$(HOLD_BUILD)/final.v,tests/cases/hold_output_open.sed,$(CASES)/hold/output_open.v)
	@$(call expect_failure,hold/output_open,scripts/hold_classes.py --def $(HOLD_BUILD)/final.def --netlist $(CASES)/hold/output_open.v,^hold classes: FAIL .*cannot be traced)
	@$(call edit,$(HOLD_BUILD)/final.def,tests/cases/def_cut_short.sed,$(CASES)/hold/def_cut_short.def)
	@$(call expect_failure,hold/def_cut_short,scripts/hold_classes.py --def $(CASES)/hold/def_cut_short.def --netlist $(HOLD_BUILD)/final.v,^hold classes: FAIL .*cut short)
	@$(call expect_failure,hold/def_missing,scripts/hold_classes.py --def $(CASES)/hold/no_such.def --netlist $(HOLD_BUILD)/final.v,^hold classes: FAIL .*no such file)
	@echo "hold-classes-cases: PASS (every bad input failed)"

# cell models
# The kit has Verilog models of its RVT cells only, so the LVT and SLVT models are copies with the suffix changed.
$(CHECKS)/cells/models.f: $(wildcard $(KIT_MODELS)/*_RVT_*.v)
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -n "$^" || { echo "no cell models in $(KIT_MODELS)"; exit 1; }
	@for model in $^; do \
	  name=$$(basename $$model); \
	  cp $$model $(@D)/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/$$(echo $$name | sed 's/_RVT_/_LVT_/'); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(echo $$name | sed 's/_RVT_/_SLVT_/'); \
	done
	@cp $(KIT_MODELS)/empty.v $(@D)/empty.v
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_MODELS)/empty.v > $(@D)/empty_lvt.v
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_MODELS)/empty.v > $(@D)/empty_slvt.v
	@ls $(@D)/*.v > $@

# scan shift through every chain
# $(1) folder, $(2) netlist, $(3) netlist whose chains give the expected lengths and inversions
define scan_setup
rm -rf $(1) && mkdir -p $(1)
cp $(2) $(1)/netlist.v
cp $(3) $(1)/expected.v
scripts/scan_expect --netlist $(1)/expected.v --output $(1)/chains.f
cat $(CHECKS)/cells/models.f > $(1)/sources.f
printf '%s\n' $(MACRO_MODELS) $(1)/netlist.v tests/scan/scan_shift_tb.sv >> $(1)/sources.f
cat $(1)/sources.f $(1)/chains.f > $(1)/files.f
endef

scan-sim: $(CHECKS)/cells/models.f
	@$(call scan_setup,$(CHECKS)/scan,$(SCAN_NETLIST),$(SCAN_NETLIST))
	@$(call run_simulation,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan/sim.log) || \
	  { tail -30 $(CHECKS)/scan/sim.log; echo "scan-sim: FAIL"; exit 1; }
	@sed -n '/^chain  length/,/^scan shift:/p' $(CHECKS)/scan/sim.log
	@grep -q '^scan shift: PASS' $(CHECKS)/scan/sim.log

scan-sim-two-state: $(CHECKS)/cells/models.f
	@$(call scan_setup,$(CHECKS)/scan_two_state,$(SCAN_NETLIST),$(SCAN_NETLIST))
	@$(call run_two_state,$(CHECKS)/scan_two_state/sources.f,scan_shift_tb,$(CHECKS)/scan_two_state/build,$(CHECKS)/scan_two_state/chains.f,$(CHECKS)/scan_two_state/sim.log) || \
	  { tail -30 $(CHECKS)/scan_two_state/sim.log; echo "scan-sim-two-state: FAIL"; exit 1; }
	@sed -n '/^chain  length/,/^scan shift:/p' $(CHECKS)/scan_two_state/sim.log
	@grep -q '^scan shift: PASS' $(CHECKS)/scan_two_state/sim.log

# no unknown control output after reset
define xcheck_setup
rm -rf $(1) && mkdir -p $(1)
printf '%s\n' $(2) $(MACRO_MODELS) $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) tests/xcheck/xcheck_tb.sv > $(1)/files.f
endef

xcheck:
	@$(call xcheck_setup,$(CHECKS)/xcheck,$(XCHECK_RTL))
	@$(call run_simulation,$(CHECKS)/xcheck/files.f,xcheck_tb,$(CHECKS)/xcheck/sim.log) || \
	  { tail -30 $(CHECKS)/xcheck/sim.log; echo "xcheck: FAIL"; exit 1; }
	@sed -n '/output  samples/,/^xcheck:/p' $(CHECKS)/xcheck/sim.log
	@grep -q '^xcheck: PASS' $(CHECKS)/xcheck/sim.log

# bad inputs, each of which must fail its check on the named line
CASES := $(CHECKS)/cases

# $(1) case, $(2) command, $(3) pattern of the failing line
define expect_failure
if { $(2); } > $(CASES)/$(1).txt 2>&1; then \
  cat $(CASES)/$(1).txt; echo "case $(1): FAIL, the check passed a bad input"; exit 1; fi; \
if ! grep -E '$(3)' $(CASES)/$(1).txt; then \
  cat $(CASES)/$(1).txt; echo "case $(1): FAIL, the check failed for another reason"; exit 1; fi; \
echo "case $(1): failed as it must"
endef

# $(1) source, $(2) edit, $(3) result
define edit
sed -f $(2) $(1) > $(3); if cmp -s $(1) $(3); then echo "$(2) changed nothing in $(1)"; exit 1; fi
endef

FLOORPLAN_CHECK = scripts/check_floorplan --netlist $(CASES)/placed.v

check-cases: $(CHECKS)/cells/models.f
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@cp $(CHECK_DEF) $(CASES)/placed.def
	@cp $(CHECK_NETLIST) $(CASES)/placed.v

	@$(call edit,$(CASES)/placed.def,tests/cases/pin_on_wrong_edge.sed,$(CASES)/pin_on_wrong_edge.def)
	@$(call expect_failure,pin_on_wrong_edge,$(FLOORPLAN_CHECK) --def $(CASES)/pin_on_wrong_edge.def,^pin sides .*FAIL)
	@$(call edit,$(CASES)/placed.def,tests/cases/pins_swapped.sed,$(CASES)/pins_swapped.def)
	@$(call expect_failure,pins_swapped,$(FLOORPLAN_CHECK) --def $(CASES)/pins_swapped.def,^pin order .*FAIL)
	@$(call edit,$(CASES)/placed.def,tests/cases/macro_turned_east.sed,$(CASES)/macro_turned_east.def)
	@$(call expect_failure,macro_turned_east,$(FLOORPLAN_CHECK) --def $(CASES)/macro_turned_east.def,^macro orientation .*FAIL)
	@$(call edit,$(CASES)/placed.def,tests/cases/macro_renamed.sed,$(CASES)/macro_renamed.def)
	@$(call expect_failure,macro_renamed,$(FLOORPLAN_CHECK) --def $(CASES)/macro_renamed.def,^macros .*FAIL)
	@$(call edit,$(CASES)/placed.def,tests/cases/keepout_removed.sed,$(CASES)/keepout_removed.def)
	@$(call expect_failure,keepout_removed,$(FLOORPLAN_CHECK) --def $(CASES)/keepout_removed.def,^pin-edge keep-outs .*FAIL)
	@$(call edit,$(CASES)/placed.def,tests/cases/def_cut_short.sed,$(CASES)/def_cut_short.def)
	@$(call expect_failure,def_cut_short,$(FLOORPLAN_CHECK) --def $(CASES)/def_cut_short.def,FAIL \(input could not be read\))
	@$(call expect_failure,def_missing,$(FLOORPLAN_CHECK) --def $(CASES)/no_such.def,FAIL \(input could not be read\))

	@$(call edit,flow/config.tcl,tests/cases/layers_above_m7.sed,$(CASES)/layers_above_m7.tcl)
	@$(call expect_failure,layers_above_m7,$(FLOORPLAN_CHECK) --def $(CASES)/placed.def --config $(CASES)/layers_above_m7.tcl,^signal layers setting .*FAIL)

	@$(call edit,$(CASES)/placed.v,tests/cases/chain_broken.sed,$(CASES)/chain_broken.v)
	@$(call expect_failure,chain_broken,scripts/check_floorplan --def $(CASES)/placed.def --netlist $(CASES)/chain_broken.v,^scan chains .*FAIL)
	@$(call edit,$(CASES)/placed.v,tests/cases/chain_clock_mixed.sed,$(CASES)/chain_clock_mixed.v)
	@$(call expect_failure,chain_clock_mixed,scripts/check_floorplan --def $(CASES)/placed.def --netlist $(CASES)/chain_clock_mixed.v,^chain clocks .*FAIL)
	@$(call edit,$(CASES)/placed.v,tests/cases/chain_spare_flop.sed,$(CASES)/chain_spare_flop.v)
	@$(call expect_failure,chain_spare_flop,scripts/check_floorplan --def $(CASES)/placed.def --netlist $(CASES)/chain_spare_flop.v,^spare flops .*FAIL)
	@tests/cases/chain_ends_first_stage.sh $(CASES)/placed.v $(CASES)/chain_ends_first_stage.v
	@! cmp -s $(CASES)/placed.v $(CASES)/chain_ends_first_stage.v
	@$(call expect_failure,chain_ends_first_stage,scripts/check_floorplan --def $(CASES)/placed.def --netlist $(CASES)/chain_ends_first_stage.v,^chain ends .*FAIL)

	@$(call edit,$(CASES)/placed.def,tests/cases/cells_all_slvt.sed,$(CASES)/cells_all_slvt.def)
	@$(call expect_failure,cells_all_slvt,scripts/check_cells --def $(CASES)/cells_all_slvt.def,^SLVT cells .*FAIL)
	@awk -f tests/cases/cells_tripled.awk $(CASES)/placed.def $(CASES)/placed.def > $(CASES)/cells_tripled.def
	@$(call expect_failure,cells_tripled,scripts/check_cells --def $(CASES)/cells_tripled.def,^placed cells .*FAIL)

	@$(call scan_setup,$(CASES)/scan_chain_broken,$(CASES)/chain_broken.v,$(CASES)/placed.v)
	@$(call expect_failure,scan_chain_broken,$(call run_simulation,$(CASES)/scan_chain_broken/files.f,scan_shift_tb,$(CASES)/scan_chain_broken/sim.log); cat $(CASES)/scan_chain_broken/sim.log; grep -q "^scan shift: PASS" $(CASES)/scan_chain_broken/sim.log,^ +[0-9]+ .*FAIL$$|^scan shift: FAIL)

	@$(call scan_setup,$(CASES)/scan_two_state_chain_broken,$(CASES)/chain_broken.v,$(CASES)/placed.v)
	@$(call expect_failure,scan_two_state_chain_broken,$(call run_two_state,$(CASES)/scan_two_state_chain_broken/sources.f,scan_shift_tb,$(CASES)/scan_two_state_chain_broken/build,$(CASES)/scan_two_state_chain_broken/chains.f,$(CASES)/scan_two_state_chain_broken/sim.log); cat $(CASES)/scan_two_state_chain_broken/sim.log; grep -q "^scan shift: PASS" $(CASES)/scan_two_state_chain_broken/sim.log,^ +[0-9]+ .*FAIL$$|^scan shift: FAIL)

	@$(call edit,rtl/l2s_req_in.sv,tests/cases/xcheck_credit_reset.sed,$(CASES)/l2s_req_in.sv)
	@$(call xcheck_setup,$(CASES)/xcheck_credit_reset,$(patsubst rtl/l2s_req_in.sv,$(CASES)/l2s_req_in.sv,$(XCHECK_RTL)))
	@$(call expect_failure,xcheck_credit_reset,$(call run_simulation,$(CASES)/xcheck_credit_reset/files.f,xcheck_tb,$(CASES)/xcheck_credit_reset/sim.log); cat $(CASES)/xcheck_credit_reset/sim.log; grep -q "^xcheck: PASS" $(CASES)/xcheck_credit_reset/sim.log,req_credit .*FAIL$$|^xcheck: FAIL)
	@echo "check-cases: PASS (every bad input failed its check)"
