ECO := build/eco
ECO_START := $(BUILD)/final.odb

include tools/eco.mk

.PHONY: eco eco-signoff eco-handoff check-eco check-eco-cases

eco: $(ECO)/eco.gds

# The ECO runs again when the frozen layout, the late kit or its own scripts change in content.
$(ECO)/eco.stamp: $(ECO_START) $(KIT)/inputs.sha256 $(KIT)/README.txt eco/eco.tcl eco/kit_liberty.tcl flow/config.tcl flow/report.tcl \
  $(FUNC_SDC) tools/eco.mk $(LAYOUT_HOOKS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/eco.def: $(ECO)/eco.stamp
	$(run_eco)

$(ECO)/eco.gds: $(ECO)/eco.def flow/stream.py
	$(call run_stream,$(ECO)/eco.def,$@)

# no instance of a cell that the late kit bans, and the outline, pins and macros of the frozen layout
check-eco: $(ECO)/eco.def
	eco/check_banned.py --banned $(KIT)/dont_use.txt --netlist $(ECO)/eco.v --def $(ECO)/eco.def
	eco/check_unchanged.py --start $(ECO_START:.odb=.def) --eco $(ECO)/eco.def

# the check must fail on a netlist and a DEF that hold a banned cell
check-eco-cases: $(ECO)/eco.def
	@mkdir -p $(ECO)/cases
	@sed -f tests/cases/eco_banned_cell.sed $(ECO)/eco.v > $(ECO)/cases/banned.v
	@sed -f tests/cases/eco_banned_cell.sed $(ECO)/eco.def > $(ECO)/cases/banned.def
	@! cmp -s $(ECO)/cases/banned.v $(ECO)/eco.v
	@for input in "--netlist $(ECO)/cases/banned.v --def $(ECO)/eco.def" "--netlist $(ECO)/eco.v --def $(ECO)/cases/banned.def" \
	  "--netlist $(ECO)/cases/missing.v --def $(ECO)/eco.def"; do \
	  if eco/check_banned.py --banned $(KIT)/dont_use.txt $$input > $(ECO)/cases/check.log 2>&1; then \
	    echo "check_banned passed on $$input"; exit 1; \
	  else \
	    echo "check_banned failed on $$input, as it should: $$(tail -n 1 $(ECO)/cases/check.log)"; \
	  fi; \
	done
	@for case in eco_macro_moved eco_pin_moved eco_die_grown; do \
	  awk -f tests/cases/$$case.awk $(ECO)/eco.def > $(ECO)/cases/$$case.def; \
	  if cmp -s $(ECO)/cases/$$case.def $(ECO)/eco.def; then echo "case $$case changed nothing"; exit 1; fi; \
	  if eco/check_unchanged.py --start $(ECO_START:.odb=.def) --eco $(ECO)/cases/$$case.def > $(ECO)/cases/$$case.log 2>&1; then \
	    echo "check_unchanged passed on $$case"; exit 1; \
	  else \
	    echo "check_unchanged failed on $$case, as it should: $$(head -n 1 $(ECO)/cases/$$case.log)"; \
	  fi; \
	done

# the ECO's sign-off on the late kit, then the project's own check
eco-signoff: eco check-kit
	status=0; \
	signoff run signoff/fennec_l2s_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_eco || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	exit $$status

# hand-off views of the ECO: GDS, LEF, Liberty at SS, TT and FF on the late kit, netlist, SPEF and the resolved constraints
eco-handoff: $(ECO)/eco.gds $(ECO)/eco.def flow/handoff.tcl eco/kit_liberty.tcl
	$(run_eco_handoff)
	cp $(ECO)/eco.gds $(ECO)/eco.spef $(ECO)/handoff/
	ls $(ECO)/handoff
