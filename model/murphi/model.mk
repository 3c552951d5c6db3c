MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 2 --deadlock-detection stuttering
MODEL_TIME_LIMIT := 300

MODEL_PASS := l2s_messages l2s_pipeline l2s_pipeline_one_bank l2s_pipeline_three_entries
MODEL_FAIL := l2s_messages_no_port_reset l2s_pipeline_no_in_flight l2s_pipeline_no_dep_exclude l2s_pipeline_no_release_bypass l2s_pipeline_no_in_order_replay

.PHONY: model model-without-fixes

# every model must finish inside the time limit with no error and no deadlock
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_PASS))
	@for name in $(MODEL_PASS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || { tail -n 40 $$log; echo "model $$name: FAIL"; exit 1; }; \
	  grep -q "No error found" $$log || { echo "model $$name: FAIL, no result in $$log"; exit 1; }; \
	  grep -a "states, " $$log; \
	done

# each fix taken out must give a counterexample
model-without-fixes: $(addprefix $(MODEL_BUILD)/,$(MODEL_FAIL))
	@for name in $(MODEL_FAIL); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; then echo "model $$name: FAIL, passed without its fix"; exit 1; fi; \
	  grep -q "error(s) found" $$log || { echo "model $$name: FAIL, no counterexample in $$log"; exit 1; }; \
	  grep -a -E "failed|deadlock" $$log | head -n 1; \
	done

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# variants by constant
$(MODEL_BUILD)/l2s_pipeline_one_bank.m: model/murphi/l2s_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  BANKS: 2;/  BANKS: 1;/' -e 's/^  SOURCES: 1;/  SOURCES: 2;/' -e 's/^  WAYS: 1;/  WAYS: 2;/' -e 's/^  LINES: 2;/  LINES: 3;/' $< > $@
	grep -q '^  BANKS: 1;' $@ && grep -q '^  SOURCES: 2;' $@ && grep -q '^  WAYS: 2;' $@ && grep -q '^  LINES: 3;' $@

$(MODEL_BUILD)/l2s_messages_no_port_reset.m: model/murphi/l2s_messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  RESET_PORTS: 1;/  RESET_PORTS: 0;/' $< > $@
	grep -q '^  RESET_PORTS: 0;' $@

$(MODEL_BUILD)/l2s_pipeline_no_in_flight.m: model/murphi/l2s_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FIX_IN_FLIGHT: 1;/  FIX_IN_FLIGHT: 0;/' $< > $@
	grep -q '^  FIX_IN_FLIGHT: 0;' $@

$(MODEL_BUILD)/l2s_pipeline_no_dep_exclude.m: model/murphi/l2s_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FIX_DEP_EXCLUDE: 1;/  FIX_DEP_EXCLUDE: 0;/' $< > $@
	grep -q '^  FIX_DEP_EXCLUDE: 0;' $@

$(MODEL_BUILD)/l2s_pipeline_no_release_bypass.m: model/murphi/l2s_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FIX_RELEASE_BYPASS: 1;/  FIX_RELEASE_BYPASS: 0;/' $< > $@
	grep -q '^  FIX_RELEASE_BYPASS: 0;' $@

# One bank with three entries and three slots is the smallest size at which an
# older entry can wait for a way that a younger entry's miss has locked.
THREE_ENTRIES := -e 's/^  BANKS: 2;/  BANKS: 1;/' -e 's/^  DEPTH: 2;/  DEPTH: 3;/' -e 's/^  SLOTS: 2;/  SLOTS: 3;/'
three_entries_check = grep -q '^  BANKS: 1;' $@ && grep -q '^  DEPTH: 3;' $@ && grep -q '^  SLOTS: 3;' $@

$(MODEL_BUILD)/l2s_pipeline_three_entries.m: model/murphi/l2s_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(THREE_ENTRIES) $< > $@
	$(three_entries_check)

$(MODEL_BUILD)/l2s_pipeline_no_in_order_replay.m: model/murphi/l2s_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(THREE_ENTRIES) -e 's/^  FIX_IN_ORDER_REPLAY: 1;/  FIX_IN_ORDER_REPLAY: 0;/' $< > $@
	$(three_entries_check) && grep -q '^  FIX_IN_ORDER_REPLAY: 0;' $@
