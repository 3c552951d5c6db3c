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

# path classes of one stage's database, setup (max) or hold (min)
define run_b1_classes
$(LAYOUT_ENV) STAGE=final CLASS_DELAY=$(if $(filter hold,$(1)),min,max) laypnr -exit flow/path_classes.tcl > $(BUILD)/classes_$(1).log 2>&1 || (tail -20 $(BUILD)/classes_$(1).log; exit 1)
grep '^classes ' $(BUILD)/classes_$(1).log
endef
