# revision B0's functional ECO: laypnr runs eco/b0_eco.tcl on a released routed database
# $(1) build folder, $(2) start database, $(3) B0 netlist, $(4) constraints, $(5) grade settings or nothing
define run_b0_eco
BUILD_DIR=$(1) NETLIST=$(3) FUNC_SDC=$(4) KIT_DIR=$(KIT) ECO_START=$(2) CONES_TCL=$(1)/cones.tcl GRADE_TCL=$(5) $(HOOK_ENV) \
  laypnr -exit eco/b0_eco.tcl > $(1)/b0_eco.log 2>&1 || (tail -20 $(1)/b0_eco.log; exit 1)
grep -E '^b0 |^spares |^(b0_placed|b0_routed|final) (setup|hold|wns|tns|cells)' $(1)/b0_eco.log
endef

# hand-off views of a B0 layout, with the late kit's Liberty, each corner in a session of its own
# $(1) build folder, $(2) B0 netlist, $(3) functional constraints, $(4) shift constraints, $(5) grade settings or nothing
B0_HANDOFF_ENV = BUILD_DIR=$(1) NETLIST=$(2) FUNC_SDC=$(3) KIT_DIR=$(KIT) GRADE_TCL=$(5) $(HOOK_ENV)
define run_b0_handoff
rm -rf $(1)/handoff && mkdir -p $(1)/handoff
$(B0_HANDOFF_ENV) CORNER=SS VIEWS=1 laypnr -exit flow/handoff.tcl > $(1)/handoff/views.log 2>&1 || { tail -20 $(1)/handoff/views.log; exit 1; }
$(B0_HANDOFF_ENV) CORNER=SS SHIFT_SDC=$(4) laypnr -exit flow/handoff.tcl > $(1)/handoff/shift.log 2>&1 || { tail -20 $(1)/handoff/shift.log; exit 1; }
for corner in SS TT FF; do \
  $(B0_HANDOFF_ENV) CORNER=$$corner laypnr -exit flow/handoff.tcl > $(1)/handoff/$$corner.log 2>&1 || { tail -20 $(1)/handoff/$$corner.log; exit 1; }; \
done
endef
