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

# C0's layouts: new runs from synthesis of the C0 RTL on the late kit, in release 1.0's outline, pins and straps.
# The flow's stages up to the routed database run in a folder of their own; the spare stage then adds B0's spare
# groups and writes its database into the layout's folder, where the flow's finishing stage takes it.
C0_ROUTE := build/c0_route
C0_ROUTE_1G := build/c0_route_1g
LAYOUT_C0 := build/flow_c0
LAYOUT_C0_1G := build/flow_c0_1g
C0_KIT_ENV = KIT_DIR=$(KIT) SYNTH_LIBERTY_DIR=$(KIT)/lib/NLDM SYNTH_DONT_USE_FILE=$(KIT)/dont_use.txt
C0_VARS = RTL_FILES="$(C0_RTL_FILES)" GRADE_DEPS="flow/c0_800.tcl $(KIT)/inputs.sha256 $(KIT)/dont_use.txt"
C0_VARS_1G = RTL_FILES="$(C0_RTL_FILES)" FUNC_SDC=constraints/fennec_l2s_1g_func.sdc SHIFT_SDC=constraints/fennec_l2s_1g_shift.sdc \
  STREAM_FLAVOURS="L R SL" GRADE_DEPS="flow/grade_1g.tcl $(KIT)/inputs.sha256 $(KIT)/dont_use.txt"

.PHONY: layout-c0 layout-c0-1g c0-route c0-route-1g handoff-c0 handoff-c0-1g

layout-c0: $(LAYOUT_C0)/final.gds
layout-c0-1g: $(LAYOUT_C0_1G)/final.gds

c0-route: kit $(C0_SRC)/applied
	GRADE_TCL=flow/c0_800.tcl $(C0_KIT_ENV) $(MAKE) --no-print-directory route BUILD=$(C0_ROUTE) $(C0_VARS)

c0-route-1g: kit $(C0_SRC)/applied
	GRADE_TCL=flow/grade_1g.tcl $(C0_KIT_ENV) $(MAKE) --no-print-directory route BUILD=$(C0_ROUTE_1G) $(C0_VARS_1G)

# hand-off views with the late kit's Liberty, each corner in a session of its own, as B0's
handoff-c0: $(LAYOUT_C0)/final.gds flow/handoff.tcl eco/kit_liberty.tcl
	$(call run_b0_handoff,$(LAYOUT_C0),$(C0_ROUTE)/synth/fennec_l2s.v,$(FUNC_SDC),$(SHIFT_SDC),flow/c0_800.tcl)
	cp $(LAYOUT_C0)/final.gds $(LAYOUT_C0)/final.spef $(LAYOUT_C0)/handoff/
	@for view in $(B0_HANDOFF_VIEWS); do test -s $(LAYOUT_C0)/handoff/$$view || { echo "handoff-c0: no $$view written"; exit 1; }; done

handoff-c0-1g: $(LAYOUT_C0_1G)/final.gds flow/handoff.tcl eco/kit_liberty.tcl
	$(call run_b0_handoff,$(LAYOUT_C0_1G),$(C0_ROUTE_1G)/synth/fennec_l2s.v,constraints/fennec_l2s_1g_func.sdc,constraints/fennec_l2s_1g_shift.sdc,flow/grade_1g.tcl)
	cp $(LAYOUT_C0_1G)/final.gds $(LAYOUT_C0_1G)/final.spef $(LAYOUT_C0_1G)/handoff/
	@for view in $(B0_HANDOFF_VIEWS); do test -s $(LAYOUT_C0_1G)/handoff/$$view || { echo "handoff-c0-1g: no $$view written"; exit 1; }; done

# $(1) layout folder, $(2) route folder, $(3) grade settings, $(4) constraints, $(5) route target
define c0_layout_rules
$(1)/spares.stamp: $(5) flow/spares.tcl eco/b0_spares.tcl eco/b0/spares.txt flow/config.tcl flow/report.tcl $(3) $(4) \
  $(KIT)/inputs.sha256 $(KIT)/dont_use.txt tools/tools.mk FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2)/routed.odb $$(filter-out FORCE $(5),$$^) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(1)/finish.stamp: $(1)/routed.odb flow/finish.tcl flow/config.tcl flow/report.tcl flow/extract.tcl $(3) $(4) $(LAYOUT_HOOKS) \
  tools/tools.mk FORCE
	@sha256sum $$(filter-out FORCE,$$^) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

$(1)/routed.odb $(1)/final.def: export GRADE_TCL = $(3)
$(1)/routed.odb $(1)/final.def: export KIT_DIR = $(KIT)
$(1)/routed.odb $(1)/final.def: FUNC_SDC = $(4)
$(1)/routed.odb $(1)/final.def: NETLIST = $(2)/synth/fennec_l2s.v
$(1)/routed.odb: export SPARES_DIR = $(1)
$(1)/routed.odb: BUILD = $(2)
$(1)/final.def: BUILD = $(1)

$(1)/routed.odb: $(1)/spares.stamp
	$$(call run_layout,spares)
	grep -E '^spares (groups|cells|worst)' $(2)/spares.log

$(1)/final.def: $(1)/finish.stamp
	$$(call run_layout,finish,final)

$(1)/final.gds: $(1)/final.def flow/stream.py
	$$(call run_stream,$(1)/final.def,$$@)
endef

$(eval $(call c0_layout_rules,$(LAYOUT_C0),$(C0_ROUTE),flow/c0_800.tcl,$(FUNC_SDC),c0-route))
$(LAYOUT_C0_1G)/final.gds: STREAM_FLAVOURS = L R SL
$(eval $(call c0_layout_rules,$(LAYOUT_C0_1G),$(C0_ROUTE_1G),flow/grade_1g.tcl,constraints/fennec_l2s_1g_func.sdc,c0-route-1g))

# the README's picture of the 800 MHz C0 layout, drawn as the others are
doc/images/fennec_l2s_c0.png: $(LAYOUT_C0)/final.def flow/image.tcl
	@mkdir -p $(@D)
	RESOLUTION=0.6 $(call run_picture,$(LAYOUT_C0)/final.def,$(LAYOUT_C0)/readme.png)
	cp $(LAYOUT_C0)/readme.png $@
