# revision B0's functional ECO: laypnr runs eco/b0_eco.tcl on a released routed database
# $(1) build folder, $(2) start database, $(3) B0 netlist, $(4) constraints, $(5) grade settings or nothing
define run_b0_eco
BUILD_DIR=$(1) NETLIST=$(3) FUNC_SDC=$(4) KIT_DIR=$(KIT) ECO_START=$(2) CONES_TCL=$(1)/cones.tcl GRADE_TCL=$(5) $(HOOK_ENV) \
  laypnr -exit eco/b0_eco.tcl > $(1)/b0_eco.log 2>&1 || (tail -20 $(1)/b0_eco.log; exit 1)
grep -E '^b0 |^(b0_placed|b0_routed|final) (setup|hold|wns|tns|cells)' $(1)/b0_eco.log
endef
