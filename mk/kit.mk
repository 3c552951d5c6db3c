KIT := build/kit
KIT_CASES := build/kitcases
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_THREADS ?= 2
KIT_LIBRARIES = $(sort $(foreach flavour,R L SL,$(foreach corner,SS TT FF, \
  $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_$(corner)_nldm_*.lib*))))
KIT_INPUTS = eco/kit/update_kit.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_LIBRARIES)
KIT_PIN = taskset -c 0-$(shell echo $$(( $(KIT_THREADS) - 1 )))
KIT_CHECK = $(KIT_PIN) eco/kit/check_kit.py --platform $(KIT_PLATFORM) --jobs $(KIT_THREADS)

.PHONY: kit check-kit check-kit-cases kit-input-hashes

kit: $(KIT)/README.txt

# The hash list is rewritten only when a hash changes, so the kit is rebuilt on content and not on dates.
$(KIT)/inputs.sha256: kit-input-hashes
	$(if $(KIT_LIBRARIES),,$(error no standard-cell libraries in $(KIT_PLATFORM)))
	@mkdir -p $(@D)
	@sha256sum $(KIT_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(KIT)/README.txt: $(KIT)/inputs.sha256
	$(KIT_PIN) eco/kit/update_kit.py --platform $(KIT_PLATFORM) --out $(KIT) --jobs $(KIT_THREADS)

check-kit: kit
	@$(KIT_CHECK) --out $(KIT)

# bad kits
# Each case folder shares the kit's files by hard links, so every edit writes a new file.
# $(1) case, $(2) file in the kit, $(3) edit command reading stdin and writing stdout
define kit_edit
rm -rf $(KIT_CASES)/$(1) && cp -al $(KIT) $(KIT_CASES)/$(1)
if echo $(2) | grep -q '\.gz$$'; then \
  zcat $(KIT_CASES)/$(1)/$(2) | $(3) | gzip -n > $(KIT_CASES)/$(1)/$(2).new; \
else \
  $(3) < $(KIT_CASES)/$(1)/$(2) > $(KIT_CASES)/$(1)/$(2).new; \
fi
! cmp -s $(KIT_CASES)/$(1)/$(2).new $(KIT_CASES)/$(1)/$(2)
mv $(KIT_CASES)/$(1)/$(2).new $(KIT_CASES)/$(1)/$(2)
endef

# $(1) case, $(2) message that the check must print
define kit_expect
$(KIT_CHECK) --out $(KIT_CASES)/$(1) > $(KIT_CASES)/$(1).log 2>&1; \
  status=$$?; \
  if [ $$status -ne 1 ] || ! grep -q -E '$(2)' $(KIT_CASES)/$(1).log || ! tail -n 1 $(KIT_CASES)/$(1).log | grep -q '^check_kit: FAIL$$'; then \
    echo "kit case $(1): check did not fail with '$(2)'"; cat $(KIT_CASES)/$(1).log; exit 1; \
  fi; \
  echo "kit case $(1): failed as expected"
endef

KIT_LIB := lib/NLDM/asap7sc7p5t

check-kit-cases: kit
	@rm -rf $(KIT_CASES) && mkdir -p $(KIT_CASES)

	@rm -rf $(KIT_CASES)/slvt_flop_restored && cp -al $(KIT) $(KIT_CASES)/slvt_flop_restored
	@tests/cases/kit_cell_restored.py $(KIT_PLATFORM)/$(KIT_LIB)_SEQ_SLVT_TT_nldm_220123.lib \
	  $(KIT_CASES)/slvt_flop_restored/$(KIT_LIB)_SEQ_SLVT_TT_nldm_220123.lib DFFHQNx1_ASAP7_75t_SL
	@$(call kit_expect,slvt_flop_restored,banned cell DFFHQNx1_ASAP7_75t_SL is present)
	@grep -q 'SLVT flop or latch DFFHQNx1_ASAP7_75t_SL remains' $(KIT_CASES)/slvt_flop_restored.log || \
	  { echo "kit case slvt_flop_restored: no SLVT flop or latch fault"; exit 1; }
	@rm -rf $(KIT_CASES)/smallest_aoi_restored && cp -al $(KIT) $(KIT_CASES)/smallest_aoi_restored
	@tests/cases/kit_cell_restored.py $(KIT_PLATFORM)/$(KIT_LIB)_AO_LVT_SS_nldm_211120.lib.gz \
	  $(KIT_CASES)/smallest_aoi_restored/$(KIT_LIB)_AO_LVT_SS_nldm_211120.lib.gz AOI21xp33_ASAP7_75t_L
	@$(call kit_expect,smallest_aoi_restored,smallest AOI/OAI drive AOI21xp33_ASAP7_75t_L remains)

	@$(call kit_edit,allowed_cell_dropped,$(KIT_LIB)_INVBUF_RVT_TT_nldm_220122.lib.gz,sed -f tests/cases/kit_allowed_cell_dropped.sed)
	@$(call kit_expect,allowed_cell_dropped,allowed cell INVx1_ASAP7_75t_R was dropped)
	@$(call kit_edit,cell_area_edited,$(KIT_LIB)_SIMPLE_LVT_SS_nldm_211120.lib.gz,sed -f tests/cases/kit_cell_area_edited.sed)
	@$(call kit_expect,cell_area_edited,text of cell NAND2xp5_ASAP7_75t_L differs)
	@$(call kit_edit,library_header_edited,$(KIT_LIB)_OA_RVT_FF_nldm_211120.lib.gz,sed -f tests/cases/kit_library_header_edited.sed)
	@$(call kit_expect,library_header_edited,OA_RVT_FF_nldm_211120.lib.gz: text outside the banned cells differs)
	@$(call kit_edit,library_cut_short,$(KIT_LIB)_SEQ_RVT_SS_nldm_220123.lib,sed -f tests/cases/kit_library_cut_short.sed)
	@$(call kit_expect,library_cut_short,SEQ_RVT_SS_nldm_220123.lib: cannot be read)
	@rm -rf $(KIT_CASES)/library_uncompressed && cp -al $(KIT) $(KIT_CASES)/library_uncompressed
	@zcat $(KIT)/$(KIT_LIB)_AO_RVT_TT_nldm_211120.lib.gz > $(KIT_CASES)/library_uncompressed/new.lib
	@mv $(KIT_CASES)/library_uncompressed/new.lib $(KIT_CASES)/library_uncompressed/$(KIT_LIB)_AO_RVT_TT_nldm_211120.lib.gz
	@$(call kit_expect,library_uncompressed,AO_RVT_TT_nldm_211120.lib.gz: compression differs)
	@rm -rf $(KIT_CASES)/library_removed && cp -al $(KIT) $(KIT_CASES)/library_removed
	@rm $(KIT_CASES)/library_removed/$(KIT_LIB)_OA_SLVT_SS_nldm_211120.lib.gz
	@$(call kit_expect,library_removed,OA_SLVT_SS_nldm_211120.lib.gz: missing from the kit)
	@$(call kit_edit,banned_entry_dropped,banned_cells.txt,sed -f tests/cases/kit_banned_entry_dropped.sed)
	@$(call kit_expect,banned_entry_dropped,banned_cells.txt: OAI21xp33_ASAP7_75t_SL listed as None)

	@$(call kit_edit,setrc_m5_factor,setRC.tcl,sed -f tests/cases/kit_setrc_m5_factor.sed)
	@$(call kit_expect,setrc_m5_factor,setRC.tcl:7: M5 capacitance 1.8017265E-01 is not 1.71593E-01 x 1.06)
	@$(call kit_edit,setrc_m3_resistance,setRC.tcl,sed -f tests/cases/kit_setrc_m3_resistance.sed)
	@$(call kit_expect,setrc_m3_resistance,setRC.tcl:5: -resistance 3.80000E-02 differs)
	@rm -rf $(KIT_CASES)/setrc_removed && cp -al $(KIT) $(KIT_CASES)/setrc_removed
	@rm $(KIT_CASES)/setrc_removed/setRC.tcl
	@$(call kit_expect,setrc_removed,setRC.tcl cannot be read)

	@$(call kit_edit,rules_m6_factor,rcx_patterns.rules,awk -v metal=6 -v kind=OVER -v column=2 -v factor=0.990566 -f tests/cases/kit_rules_column_scaled.awk)
	@$(call kit_expect,rules_m6_factor,metal 6 OVER coupling .* is not .* x 1.06)
	@$(call kit_edit,rules_m2_resistance,rcx_patterns.rules,awk -v metal=2 -v kind=UNDER -v column=4 -v factor=1.01 -f tests/cases/kit_rules_column_scaled.awk)
	@$(call kit_expect,rules_m2_resistance,metal 2 UNDER resistance .* differs)
	@$(call kit_edit,rules_resover_scaled,rcx_patterns.rules,awk -v metal=1 -v kind=RESOVER -v column=3 -v factor=1.1 -f tests/cases/kit_rules_column_scaled.awk)
	@$(call kit_expect,rules_resover_scaled,metal 1 RESOVER fringe .* differs)
	@$(call kit_edit,rules_m8_scaled,rcx_patterns.rules,awk -v metal=8 -v kind=OVER -v column=3 -v factor=1.1 -f tests/cases/kit_rules_column_scaled.awk)
	@$(call kit_expect,rules_m8_scaled,metal 8 OVER fringe .* differs)
	@$(call kit_edit,rules_row_short,rcx_patterns.rules,sed -f tests/cases/kit_rules_row_short.sed)
	@$(call kit_expect,rules_row_short,unparsed table row)
	@echo "check-kit-cases: every bad kit failed as expected"
