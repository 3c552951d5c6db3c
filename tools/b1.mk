# revision B1's metal-only ECO: gatesyn maps the patch onto the spare types alone, and laypnr runs the edit,
# routing and finishing scripts in sessions of their own
# $(1) patch folder, $(2) file of the spare masters
define run_b1_patch_synthesis
gatesyn --top b1_patch $(addprefix --lib ,$(B1_SPARE_LIBERTY)) \
  $$(zcat -f $(B1_SPARE_LIBERTY) | sed -n 's/^ *cell *( *\([A-Za-z0-9_]*\) *).*/\1/p' | sort -u | grep -vx -F -f $(2) | sed 's/^/--dont-use /') \
  -o $(1)/patch_mapped.v $(1)/patch.v > $(1)/patch_synthesis.log 2>&1 || (tail -20 $(1)/patch_synthesis.log; exit 1)
grep -E 'FLOW-040' $(1)/patch_synthesis.log
endef

# $(1) build folder, $(2) base database, $(3) constraints, $(4) grade settings or nothing
B1_ENV = BUILD_DIR=$(1) NETLIST=$(1)/final.v FUNC_SDC=$(3) KIT_DIR=$(KIT) GRADE_TCL=$(4) ROUTE_THREADS=$(B1_THREADS) $(HOOK_ENV)
define run_b1_eco
$(B1_ENV) B1_LOWER_LAYERS="$(B1_LOWER_LAYERS)" ECO_START=$(2) PATCH_TCL=$(1)/patch/patch.tcl laypnr -exit eco/b1_eco.tcl > $(1)/b1_eco.log 2>&1 || (tail -20 $(1)/b1_eco.log; exit 1)
grep -E '^b1 ' $(1)/b1_eco.log
$(B1_ENV) B1_LAYERS=$(B1_LAYERS) laypnr -exit eco/b1_route.tcl > $(1)/b1_route.log 2>&1 || (tail -20 $(1)/b1_route.log; exit 1)
grep -E '^b1 |DRT-0199|violations' $(1)/b1_route.log | tail -5
endef

define run_b1_finish
$(B1_ENV) laypnr -exit eco/b1_finish.tcl > $(1)/b1_finish.log 2>&1 || (tail -20 $(1)/b1_finish.log; exit 1)
grep -E '^b1 |^final (setup|hold|wns|tns|cells)' $(1)/b1_finish.log
endef

# the hold round: the edit in a session of its own on the finished layout, and, only where it touched nets,
# their routing; $(5) is the base's hold figures by path class
define run_b1_hold
$(B1_ENV) B1_LOWER_LAYERS="$(B1_LOWER_LAYERS)" HOLD_FLOOR_FROM=$(5) laypnr -exit eco/b1_hold.tcl > $(1)/b1_hold.log 2>&1 || (tail -20 $(1)/b1_hold.log; exit 1)
grep -E '^b1 ' $(1)/b1_hold.log
test ! -s $(1)/hold_touched.txt || $(B1_ENV) B1_LAYERS=$(B1_LAYERS) ROUTE_DEF=$(1)/hold_patched.def ROUTE_TOUCHED=$(1)/hold_touched.txt \
  ROUTE_OUT=$(1)/hold_routed.def ROUTE_DRC=$(1)/b1_hold_route_drc.rpt laypnr -exit eco/b1_route.tcl > $(1)/b1_hold_route.log 2>&1 || (tail -20 $(1)/b1_hold_route.log; exit 1)
test ! -s $(1)/hold_touched.txt || grep -E '^b1 |DRT-0199|violations' $(1)/b1_hold_route.log | tail -5
endef

# finishing again after a hold round that touched nets
define run_b1_hold_finish
test ! -s $(1)/hold_touched.txt || cp $(1)/b1_finish.log $(1)/b1_finish_first.log
test ! -s $(1)/hold_touched.txt || $(B1_ENV) laypnr -exit eco/b1_finish.tcl > $(1)/b1_finish.log 2>&1 || (tail -20 $(1)/b1_finish.log; exit 1)
test ! -s $(1)/hold_touched.txt || grep -E '^b1 |^final (setup|hold|wns|tns|cells)' $(1)/b1_finish.log
endef

# path classes of one stage's database, setup (max) or hold (min)
define run_b1_classes
$(LAYOUT_ENV) STAGE=final CLASS_DELAY=$(if $(filter hold,$(1)),min,max) laypnr -exit flow/path_classes.tcl > $(BUILD)/classes_$(1).log 2>&1 || (tail -20 $(BUILD)/classes_$(1).log; exit 1)
grep '^classes ' $(BUILD)/classes_$(1).log
endef
