ECO := build/eco
ECO_START := $(BUILD)/final.odb
ECO_MOVED ?= signoff/fennec_l2s_eco.moved.toml

include tools/eco.mk

.PHONY: eco eco-signoff eco-handoff eco-moved check-eco check-eco-cases

eco: $(ECO)/eco.gds $(ECO)/removed/views.txt

# The ECO runs again when the frozen layout, the late kit or its own scripts change in content.
$(ECO)/eco.stamp: $(ECO_START) $(KIT)/inputs.sha256 $(KIT)/README.txt eco/eco.tcl eco/kit_liberty.tcl flow/config.tcl flow/report.tcl flow/extract.tcl \
  $(FUNC_SDC) tools/eco.mk $(LAYOUT_HOOKS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO)/eco.def: $(ECO)/eco.stamp
	$(run_eco)

# installed views of the banned cells alone, which the ECO's sign-off reads for the frozen netlist
$(ECO)/removed/views.txt: $(KIT)/inputs.sha256 $(KIT)/README.txt eco/removed_views.py
	@mkdir -p $(@D)
	eco/removed_views.py --platform $(KIT_PLATFORM) --banned $(KIT)/dont_use.txt --out $(@D) > $@.new
	mv $@.new $@
	cat $@

# the frozen check's exceptions for the start cells that the ECO moved, committed beside the ECO's sign-off
eco-moved: $(ECO)/eco.def
	eco/moved_cells.py --changes $(ECO)/eco_changes.rpt --out $(ECO_MOVED)

$(ECO)/eco.gds: $(ECO)/eco.def flow/stream.py
	$(call run_stream,$(ECO)/eco.def,$@)

# nets added, removed and rewired against the start, from both DEFs, beside the ECO's own list
.PHONY: eco-net-changes
eco-net-changes: $(ECO)/net_changes.txt
$(ECO)/net_changes.txt: $(ECO)/eco.def scripts/net_changes.py
	scripts/net_changes.py --start $(ECO_START:.odb=.def) --final $< --changes $(ECO)/eco_changes.rpt --out $@

# no instance of a cell that the late kit bans, and the outline, pins and macros of the frozen layout
check-eco: $(ECO)/eco.def
	eco/check_banned.py --banned $(KIT)/dont_use.txt --netlist $(ECO)/eco.v --def $(ECO)/eco.def
	eco/check_unchanged.py --start $(ECO_START:.odb=.def) --eco $(ECO)/eco.def
	eco/moved_cells.py --changes $(ECO)/eco_changes.rpt --out $(ECO)/moved.toml
	@cmp -s $(ECO)/moved.toml $(ECO_MOVED) || \
	  { echo "check-eco: $(ECO_MOVED) differs from this ECO's moved cells (make eco-moved)"; exit 1; }
	@echo "check-eco: the committed exceptions list every moved cell"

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
	@for case in eco_moved_unedited eco_changes_garbled; do \
	  sed -f tests/cases/$$case.sed $(ECO)/eco_changes.rpt > $(ECO)/cases/$$case.rpt; \
	  if eco/moved_cells.py --changes $(ECO)/cases/$$case.rpt --out $(ECO)/cases/$$case.toml > $(ECO)/cases/$$case.log 2>&1; then \
	    echo "moved_cells passed on $$case"; exit 1; \
	  else \
	    echo "moved_cells failed on $$case, as it should: $$(tail -n 1 $(ECO)/cases/$$case.log)"; \
	  fi; \
	done
	@if eco/removed_views.py --platform $(KIT_PLATFORM) --banned tests/cases/eco_banned_unknown.txt --out $(ECO)/cases/removed \
	  > $(ECO)/cases/removed.log 2>&1; then \
	  echo "removed_views passed on a cell that the kit lacks"; exit 1; \
	else \
	  echo "removed_views failed on a cell that the kit lacks, as it should: $$(tail -n 1 $(ECO)/cases/removed.log)"; \
	fi
	@sed -f tests/cases/eco_moved_stale.sed $(ECO_MOVED) > $(ECO)/cases/stale.toml
	@if $(MAKE) --no-print-directory check-eco ECO_MOVED=$(ECO)/cases/stale.toml > $(ECO)/cases/stale.log 2>&1; then \
	  echo "check-eco passed on a stale list of moved cells"; exit 1; \
	else \
	  echo "check-eco failed on a stale list of moved cells, as it should: $$(grep '^check-eco:' $(ECO)/cases/stale.log)"; \
	fi

# the ECO's sign-off on the late kit, then the project's own check
eco-signoff: eco check-kit $(ECO)/removed/views.txt
	status=0; \
	signoff run signoff/fennec_l2s_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/fennec_l2s_eco || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	exit $$status

# hand-off views of the ECO: GDS, LEF, Liberty at SS, TT and FF on the late kit, netlist, SPEF and the resolved constraints
eco-handoff: $(ECO)/eco.gds $(ECO)/eco.def flow/handoff.tcl eco/kit_liberty.tcl
	$(run_eco_handoff)
	cp $(ECO)/eco.gds $(ECO)/eco.spef $(ECO)/handoff/
	ls $(ECO)/handoff
