PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

export PLATFORM_DIR THREADS

# synthesis: gatesyn with the script beside this file
define run_synthesis
mkdir -p $(@D)
gatesyn tools/synth.tcl $(@D) $(FUNC_SDC) $(THREADS) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
grep -E 'FLOW-04[0-2]' $(@D)/synth.log
endef

# layout stages: laypnr runs the flow's OpenROAD scripts
# The layout scripts source the hooks below for the steps that use laypnr's own commands.
LAYOUT_HOOKS = tools/hooks/design_repair.tcl tools/hooks/clock_tree.tcl tools/hooks/routed_repair.tcl \
  tools/hooks/wiring_check.tcl tools/hooks/drc_check.tcl
HOOK_ENV = DESIGN_REPAIR_TCL=tools/hooks/design_repair.tcl CLOCK_TREE_TCL=tools/hooks/clock_tree.tcl \
  ROUTED_REPAIR_TCL=tools/hooks/routed_repair.tcl WIRING_CHECK_TCL=tools/hooks/wiring_check.tcl \
  DRC_CHECK_TCL=tools/hooks/drc_check.tcl
LAYOUT_ENV = BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) $(HOOK_ENV)

define run_floorplan
$(LAYOUT_ENV) laypnr -exit flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
endef

define run_place
$(LAYOUT_ENV) laypnr -exit flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
grep -E '^(wns|tns) |^setup slack |^Design area' $(BUILD)/place.log
endef

# clock tree, global route, detailed route and the final checks; each prints its figures, led by the stage name
define run_layout
$(LAYOUT_ENV) laypnr -exit flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
grep -E '^$(or $(2),$(1)) |^final wiring' $(BUILD)/$(1).log || true
endef

# pictures: laypnr draws none, so openroad reads the DEF
define run_picture
QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) openroad -exit -no_init -threads $(THREADS) flow/image.tcl > $(2:.png=.log) 2>&1 || (tail -20 $(2:.png=.log); exit 1)
endef

# equivalence: eqcheck proves a netlist against gatesyn's reference of the RTL
# $(1) netlist, $(2) working folder
# The scan outputs are taken off the reference and turned into wires in a copy of the netlist, and scan_en is
# held low, so the functional logic is compared. eqcheck refuses paths through symbolic links, so it runs in
# the real folder, with its inputs one folder below.
EQUIVALENCE_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*)) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_256x256.lib fakeram7_64x256.lib fakeregfile_64x64.lib)
empty :=
space := $(empty) $(empty)
comma := ,
EQUIVALENCE_LIBERTY_LIST = $(subst $(space),$(comma),$(strip $(foreach file,$(EQUIVALENCE_LIBERTY),'$(file)')))

define run_equivalence
rm -rf $(2) && mkdir -p $(2)/inputs
gatesyn ref --top fennec_l2s --remove-port scan_out $(addprefix --lib ,$(filter %RVT_SS_nldm_220123.lib %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %fakeram7_256x256.lib %fakeram7_64x256.lib %fakeregfile_64x64.lib,$(EQUIVALENCE_LIBERTY))) \
  -o $(2)/inputs/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; exit 1)
sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' $(1) | sed -z 's/,\s*scan_out);/);/' > $(2)/inputs/netlist.v
cp -r $(BUILD)/synth/stages $(2)/inputs/stages
printf '%s\n' "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: 'fennec_l2s'" "verilog_design2_top: 'fennec_l2s'" \
  "liberty_files: [$(EQUIVALENCE_LIBERTY_LIST)]" "mode: replace" "golden_x: free" "coarse_cells: true" \
  "clock: ['clk_core', 'clk_ring']" "control_rule: off" "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" "budget_wall_s: 1800" > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
grep Verdict $(2)/eqcheck.log
endef

# placed-design check: the layout tool reads the placed database with the constraints; its own
# warnings for an object that a constraint does not find, an unconstrained endpoint or a port
# without a delay fail the stage, as do an illegal macro and an unconnected supply. The two
# asynchronous reset pins have no input delay, only a maximum delay.
define run_check_placed
$(LAYOUT_ENV) CHECK_SDC=$(CHECK_SDC) laypnr -exit flow/check_placed.tcl > $(BUILD)/check_placed.log 2>&1 || (tail -20 $(BUILD)/check_placed.log; exit 1)
grep -q 'placed design checks done' $(BUILD)/check_placed.log
if grep -E "STA-[0-9]+\] .* not found|unconstrained endpoints|missing set_output_delay|DPL-[0-9]+\]|PSM-0069" $(BUILD)/check_placed.log; then exit 1; fi
awk '/missing set_input_delay/ { listing = 1; next } listing && /^  / { if ($$1 !~ /^rst_(core|ring)_n$$/) { print "no input delay: " $$1; bad = 1 }; next } { listing = 0 } END { exit bad }' $(BUILD)/check_placed.log
endef

# layout equivalence: eqcheck proves a routed netlist equal to the synthesized one it was built from
# Both lose the scan outputs and scan_en is held low, as above. Fill, decap and tap cells have no pins, and eqcheck drops them.
define run_layout_equivalence
rm -rf $(BUILD)/layout_equivalence && mkdir -p $(BUILD)/layout_equivalence/inputs
sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' $(NETLIST) | sed -z 's/,\s*scan_out);/);/' > $(BUILD)/layout_equivalence/inputs/golden.v
sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' $(1) | sed -z 's/,\s*scan_out);/);/' > $(BUILD)/layout_equivalence/inputs/routed.v
printf '%s\n' "input_paths: ['inputs/golden.v', 'inputs/routed.v']" \
  "verilog_design1_top: 'fennec_l2s'" "verilog_design2_top: 'fennec_l2s'" \
  "liberty_files: [$(EQUIVALENCE_LIBERTY_LIST)]" "mode: replace" "golden_x: free" "coarse_cells: true" \
  "clock: ['clk_core', 'clk_ring']" "control_rule: off" "constants: {scan_en: 0}" "budget_wall_s: 1200" > $(BUILD)/layout_equivalence/job.yaml
cd $$(realpath $(BUILD)/layout_equivalence) && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
grep Verdict $(BUILD)/layout_equivalence/eqcheck.log
endef

# hand-off views: laypnr writes the LEF, the constraints of each mode and one Liberty view a corner, each in a session of its own
define run_handoff
rm -rf $(BUILD)/handoff && mkdir -p $(BUILD)/handoff
$(LAYOUT_ENV) CORNER=SS VIEWS=1 laypnr -exit flow/handoff.tcl > $(BUILD)/handoff/views.log 2>&1 || { tail -20 $(BUILD)/handoff/views.log; exit 1; }
$(LAYOUT_ENV) CORNER=SS SHIFT_SDC=$(SHIFT_SDC) laypnr -exit flow/handoff.tcl > $(BUILD)/handoff/shift.log 2>&1 || { tail -20 $(BUILD)/handoff/shift.log; exit 1; }
for corner in SS TT FF; do \
  $(LAYOUT_ENV) CORNER=$$corner laypnr -exit flow/handoff.tcl > $(BUILD)/handoff/$$corner.log 2>&1 || { tail -20 $(BUILD)/handoff/$$corner.log; exit 1; }; \
done
endef

# setup slack by path class on one stage's database: laypnr runs flow/path_classes.tcl
define run_path_classes
$(LAYOUT_ENV) STAGE=$(1) laypnr -exit flow/path_classes.tcl > $(BUILD)/classes_$(1).log 2>&1 || (tail -20 $(BUILD)/classes_$(1).log; exit 1)
grep '^classes ' $(BUILD)/classes_$(1).log
endef
