# late-kit ECO: laypnr runs eco/eco.tcl on the frozen routed database
ECO_ENV = BUILD_DIR=$(ECO) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) KIT_DIR=$(KIT) ECO_START=$(ECO_START) $(HOOK_ENV)

define run_eco
mkdir -p $(ECO)
$(ECO_ENV) laypnr -exit eco/eco.tcl > $(ECO)/eco.log 2>&1 || (tail -20 $(ECO)/eco.log; exit 1)
grep -E '^eco ' $(ECO)/eco.log
endef

# hand-off views of the ECO's layout, with the late kit's Liberty, each corner in a session of its own
define run_eco_handoff
rm -rf $(ECO)/handoff && mkdir -p $(ECO)/handoff
$(ECO_ENV) LAYOUT_NAME=eco CORNER=SS VIEWS=1 laypnr -exit flow/handoff.tcl > $(ECO)/handoff/views.log 2>&1 || { tail -20 $(ECO)/handoff/views.log; exit 1; }
$(ECO_ENV) LAYOUT_NAME=eco CORNER=SS SHIFT_SDC=$(SHIFT_SDC) laypnr -exit flow/handoff.tcl > $(ECO)/handoff/shift.log 2>&1 || { tail -20 $(ECO)/handoff/shift.log; exit 1; }
for corner in SS TT FF; do \
  $(ECO_ENV) LAYOUT_NAME=eco CORNER=$$corner laypnr -exit flow/handoff.tcl > $(ECO)/handoff/$$corner.log 2>&1 || { tail -20 $(ECO)/handoff/$$corner.log; exit 1; }; \
done
endef
