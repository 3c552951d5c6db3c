# 1 GHz grade: the stages of the layout in a build folder of their own, on the late kit from synthesis on
GRADE_1G := build/flow_1g
GRADE_1G_ENV = GRADE_TCL=flow/grade_1g.tcl KIT_DIR=$(KIT) SYNTH_LIBERTY_DIR=$(KIT)/lib/NLDM SYNTH_DONT_USE_FILE=$(KIT)/dont_use.txt
GRADE_1G_VARS = BUILD=$(GRADE_1G) FUNC_SDC=constraints/fennec_l2s_1g_func.sdc SHIFT_SDC=constraints/fennec_l2s_1g_shift.sdc STREAM_FLAVOURS="L R SL" \
  GRADE_DEPS="flow/grade_1g.tcl $(KIT)/inputs.sha256 $(KIT)/dont_use.txt"

.PHONY: synth-1g floorplan-1g place-1g cts-1g route-1g layout-1g handoff-1g

synth-1g floorplan-1g place-1g cts-1g route-1g layout-1g handoff-1g: kit
	$(GRADE_1G_ENV) $(MAKE) --no-print-directory $(@:-1g=) $(GRADE_1G_VARS)
