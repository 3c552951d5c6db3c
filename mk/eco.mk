ECO := build/eco
ECO_START := $(BUILD)/final.odb

include tools/eco.mk

.PHONY: eco eco-signoff check-eco check-eco-cases

eco: $(ECO)/eco.gds

# The ECO runs again when the frozen layout, the late kit or its own scripts change in content.
$(ECO)/eco.stamp: $(ECO_START) $(KIT)/inputs.sha256 $(KIT)/README.txt eco/eco.tcl flow/config.tcl flow/report.tcl \
  $(FUNC_SDC) tools/eco.mk $(LAYOUT_HOOKS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/eco.def: $(ECO)/eco.stamp
	$(run_eco)

$(ECO)/eco.gds: $(ECO)/eco.def flow/stream.py
	$(call run_stream,$(ECO)/eco.def,$@)

# no instance of a cell that the late kit bans
check-eco: $(ECO)/eco.def
	eco/check_banned.py --banned $(KIT)/dont_use.txt --netlist $(ECO)/eco.v --def $(ECO)/eco.def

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

# the ECO's sign-off on the late kit, then the project's own check
eco-signoff: eco check-kit
	status=0; \
	signoff run signoff/fennec_l2s_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_eco || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	exit $$status
