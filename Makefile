BUILD := build/flow
RTL_FILES := rtl/l2s_pkg.sv $(filter-out rtl/l2s_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/fennec_l2s_func.sdc
SHIFT_SDC := constraints/fennec_l2s_shift.sdc
# The hand-off script takes its mode from SHIFT_SDC in the environment, so only the shift session may see it,
# also when a grade gives it on the command line.
unexport SHIFT_SDC
NETLIST := $(BUILD)/synth/fennec_l2s.v
CHECK_SDC ?= $(FUNC_SDC)
# a grade's settings and kit, which every stage reads
GRADE_DEPS ?=

include tools/tools.mk
include mk/checks.mk
include mk/ci.mk
include model/murphi/model.mk
include mk/kit.mk
include mk/eco.mk
include mk/grade_1g.mk
include mk/b0.mk
include mk/b0_signoff.mk
include mk/b0_spares.mk
include mk/b1.mk
include mk/b1_signoff.mk
include mk/c0.mk
include mk/c0_signoff.mk

.PHONY: synth floorplan place check-placed cts route gds layout equivalence equivalence-placed layout-equivalence FORCE

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
gds: $(BUILD)/final.gds
layout: gds
equivalence: $(BUILD)/equivalence/passed
layout-equivalence: $(BUILD)/layout_equivalence/passed
equivalence-placed: $(BUILD)/equivalence-placed/passed

# A stamp holds the sha256 of a stage's inputs and is rewritten only when that changes,
# so a stage runs again when an input's content changes, not its date. Each make writes it through a file of its
# own (the shell's process number), so makes that run side by side cannot mix their writes.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(BUILD)/synth.stamp: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(GRADE_DEPS)
$(BUILD)/floorplan.stamp: $(NETLIST) $(FUNC_SDC) flow/config.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl tools/tools.mk $(GRADE_DEPS)
$(BUILD)/place.stamp: $(BUILD)/floorplan.odb $(FUNC_SDC) flow/config.tcl flow/place.tcl flow/scan_stitch.tcl flow/image.tcl tools/tools.mk $(LAYOUT_HOOKS) $(GRADE_DEPS)
$(BUILD)/cts.stamp: $(BUILD)/placed.odb $(FUNC_SDC) flow/config.tcl flow/cts.tcl flow/report.tcl tools/tools.mk $(LAYOUT_HOOKS) $(GRADE_DEPS)
$(BUILD)/global_route.stamp: $(BUILD)/cts.odb $(FUNC_SDC) flow/config.tcl flow/global_route.tcl flow/report.tcl tools/tools.mk $(LAYOUT_HOOKS) $(GRADE_DEPS)
$(BUILD)/route.stamp: $(BUILD)/grouted.odb $(FUNC_SDC) flow/config.tcl flow/route.tcl flow/report.tcl flow/extract.tcl tools/tools.mk $(LAYOUT_HOOKS) $(GRADE_DEPS)
$(BUILD)/finish.stamp: $(BUILD)/routed.odb $(FUNC_SDC) flow/config.tcl flow/finish.tcl flow/report.tcl flow/extract.tcl tools/tools.mk \
  $(LAYOUT_HOOKS) $(GRADE_DEPS)
$(BUILD)/gds.stamp: $(BUILD)/final.def flow/stream.py
$(BUILD)/equivalence.stamp: $(NETLIST) $(RTL_FILES) tools/tools.mk
$(BUILD)/layout_equivalence.stamp: $(NETLIST) $(BUILD)/final.def tools/tools.mk
$(BUILD)/equivalence-placed.stamp: $(BUILD)/placed.odb $(RTL_FILES) tools/tools.mk

$(NETLIST): $(BUILD)/synth.stamp
	$(run_synthesis)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(run_floorplan)

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(run_place)
	$(call run_picture,$(BUILD)/placed.def,$(BUILD)/placed.png)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_layout,cts)

$(BUILD)/grouted.odb: $(BUILD)/global_route.stamp
	$(call run_layout,global_route,groute)

$(BUILD)/routed.odb: $(BUILD)/route.stamp
	$(call run_layout,route)

$(BUILD)/final.def: $(BUILD)/finish.stamp
	$(call run_layout,finish,final)
	$(call run_picture,$(BUILD)/final.def,$(BUILD)/final.png)

# the macros have no layout in the kit, so they stay empty boxes of their own name
# $(1) DEF, $(2) GDS
PYTHON_EXE ?= python3
STREAM_FLAVOURS ?= L R
define run_stream
$(PYTHON_EXE) flow/stream.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(STREAM_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_64x256.lef fakeregfile_64x64.lef)) \
  $(addprefix --gds ,$(foreach vt,$(STREAM_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)) \
  --allow-empty '^fake(ram|regfile)' --out $(2) > $(2:.gds=.stream.log) 2>&1 || (tail -20 $(2:.gds=.stream.log); exit 1)
grep '^stream:' $(2:.gds=.stream.log)
endef

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call run_stream,$(BUILD)/final.def,$@)

$(BUILD)/equivalence/passed: $(BUILD)/equivalence.stamp
	$(call run_equivalence,$(NETLIST),$(BUILD)/equivalence)
	touch $@

$(BUILD)/equivalence-placed/passed: $(BUILD)/equivalence-placed.stamp
	$(call run_equivalence,$(BUILD)/placed.v,$(BUILD)/equivalence-placed)
	touch $@

check-placed: $(BUILD)/placed.odb flow/check_placed.tcl
	$(run_check_placed)

# the placed-design check must fail on constraints that match nothing or leave an output open
check-placed-cases: $(BUILD)/placed.odb
	@for case in tests/cases/sdc_unmatched_port.sdc tests/cases/sdc_open_output.sdc; do \
	  if $(MAKE) --no-print-directory check-placed CHECK_SDC=$$case > $(BUILD)/check_placed_case.log 2>&1; then \
	    echo "check-placed passed on $$case"; exit 1; \
	  else \
	    echo "check-placed failed on $$case, as it should"; \
	  fi; \
	done

# final.v is written with final.def
$(BUILD)/layout_equivalence/passed: $(BUILD)/layout_equivalence.stamp
	$(call run_layout_equivalence,$(BUILD)/final.v)
	touch $@

# the README's picture of the routed layout after the ECO
doc/images/fennec_l2s.png: $(ECO)/eco.def flow/image.tcl
	@mkdir -p $(@D)
	RESOLUTION=0.6 $(call run_picture,$(ECO)/eco.def,$(ECO)/readme.png)
	cp $(ECO)/readme.png $@

# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and the resolved constraints
.PHONY: handoff
HANDOFF_VIEWS := fennec_l2s.lef fennec_l2s.v fennec_l2s_func.sdc fennec_l2s_shift.sdc fennec_l2s_ss.lib fennec_l2s_tt.lib fennec_l2s_ff.lib

handoff: $(BUILD)/final.gds $(BUILD)/final.def flow/handoff.tcl
	$(run_handoff)
	@for view in $(HANDOFF_VIEWS); do test -s $(BUILD)/handoff/$$view || { echo "handoff: no $$view written"; exit 1; }; done
	cp $(BUILD)/final.gds $(BUILD)/final.spef $(BUILD)/handoff/
	ls $(BUILD)/handoff

# setup slack by path class, at placement and on the final layout
# CLASS_SPEF times the final layout on another extraction, such as sign-off's parasitics/SS.spef.
CLASS_SPEF ?=
.PHONY: path-classes
path-classes: $(BUILD)/placed.odb $(BUILD)/final.def
	$(call run_path_classes,placed)
	SPEF=$(CLASS_SPEF) $(call run_path_classes,final)
