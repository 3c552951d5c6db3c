# late-kit ECO: laypnr runs eco/eco.tcl on the frozen routed database
ECO_ENV = BUILD_DIR=$(ECO) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) KIT_DIR=$(KIT) ECO_START=$(ECO_START) \
  ROUTED_REPAIR_TCL=tools/hooks/routed_repair.tcl WIRING_CHECK_TCL=tools/hooks/wiring_check.tcl

define run_eco
mkdir -p $(ECO)
$(ECO_ENV) laypnr -exit eco/eco.tcl > $(ECO)/eco.log 2>&1 || (tail -20 $(ECO)/eco.log; exit 1)
grep -E '^eco ' $(ECO)/eco.log
endef
