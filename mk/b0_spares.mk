# spare cell groups of both B0 layouts, and the digest of each B0 base
SPARE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
SPARE_CHECK = scripts/check_spares.py $(addprefix --lef ,$(SPARE_LEFS)) --spares eco/b0/spares.txt --banned $(KIT)/dont_use.txt

.PHONY: b0-spares-check b0-spares-check-1g spares-cases

# $(1) final DEF, $(2) checks folder
define spare_check
@mkdir -p $(2)
@$(SPARE_CHECK) --def $(1) > $(2)/spares.txt 2>&1; status=$$?; cat $(2)/spares.txt; exit $$status
endef

b0-spares-check: $(B0_ECO)/final.def scripts/check_spares.py eco/b0/spares.txt
	$(call spare_check,$<,$(B0_CHECKS))

b0-spares-check-1g: $(B0_ECO_1G)/final.def scripts/check_spares.py eco/b0/spares.txt
	$(call spare_check,$<,$(B0_CHECKS_1G))

# $(1) case, $(2) expected message
define spare_case
$(call edit,$(B0_ECO)/final.def,tests/cases/spares_$(1).sed,$(CASES)/$(1).def)
$(call expect_failure,$(1),$(SPARE_CHECK) --def $(CASES)/$(1).def,$(2))
endef

# bad inputs, each an edit of the 800 MHz layout
spares-cases: CASES := $(B0)/cases/spares
spares-cases: $(B0_ECO)/final.def
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call spare_case,group_removed,lies .* um from the nearest group. over 25.0 um)
	@$(call spare_case,clock_untied,spare_g5_flop1 CLK is on no net)
	@$(call spare_case,in_band,spare_g10_inv1 .* lies in the band of rows)
	@$(call spare_case,regular_threshold,spare_g12_nand2 is a NAND2xp5_ASAP7_75t_R. not a low-threshold cell)
	@$(call spare_case,banned_drive,spare_g12_aoi21 is a AOI21xp33_ASAP7_75t_L. which the late kit bans)
	@$(call spare_case,output_tied,spare_g3_inv1 Y drives spare_g3_tie_net)
	@echo "spares-cases: PASS (every bad input failed)"

# digests of the B0 bases, written from each final DEF and committed
B0_DIGEST := eco/b0/base_800.digest.gz
B0_DIGEST_1G := eco/b0/base_1g.digest.gz

.PHONY: b0-digest b0-digest-compare b0-digest-compare-1g digest-cases

b0-digest: $(B0_ECO)/final.def $(B0_ECO_1G)/final.def
	scripts/base_digest.py --def $(B0_ECO)/final.def --write $(B0_DIGEST)
	scripts/base_digest.py --def $(B0_ECO_1G)/final.def --write $(B0_DIGEST_1G)

# a rebuilt base must equal its committed digest exactly
b0-digest-compare: $(B0_ECO)/final.def
	scripts/base_digest.py --def $< --compare $(B0_DIGEST)

b0-digest-compare-1g: $(B0_ECO_1G)/final.def
	scripts/base_digest.py --def $< --compare $(B0_DIGEST_1G)

digest-cases: CASES := $(B0)/cases/digest
digest-cases: $(B0_ECO)/final.def
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@$(call edit_awk,$(B0_ECO)/final.def,tests/cases/digest_cell_moved.awk,$(CASES)/cell_moved.def)
	@$(call expect_failure,cell_moved,scripts/base_digest.py --def $(CASES)/cell_moved.def --compare $(B0_DIGEST),first difference at hold16454: .* 178686 96930 FS. in the digest)
	@echo "digest-cases: PASS (the moved cell failed the comparison)"

# the 800 MHz B0 layout with its spare groups highlighted
doc/images/fennec_l2s_b0_spares.png: $(B0_ECO)/final.def flow/highlight_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(B0_ECO)/spares.png HIGHLIGHT='spare_*' openroad -gui -exit -no_init \
	  -threads $(THREADS) flow/highlight_image.tcl > $(B0_ECO)/spares_image.log 2>&1 || (tail -20 $(B0_ECO)/spares_image.log; exit 1)
	grep '^highlight image:' $(B0_ECO)/spares_image.log
	cp $(B0_ECO)/spares.png $@
