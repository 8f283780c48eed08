# The kit's antenna deck on the GDS of the five levels
# The router's antenna check and sign-off's read the LEF, and the pad cells'
# LEF has no antenna values, so the nets into the output pads' inputs are
# judged only here. Each layout runs the deck as the kit ships it and in the
# stricter form, which scripts/antenna_strict.py writes into the build.

ANTENNA_BUILD := build/antenna
ANTENNA_KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_KIT_DECK := $(ANTENNA_KIT_DIR)/antenna.drc
ANTENNA_RULES := -rd drc_json_default=$(ANTENNA_KIT_DIR)/sg13g2_tech_default.json \
	-rd drc_json=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
ANTENNA_LEFS := --lef '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef' \
	--lef '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef' \
	--lef '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef'
ANTENNA_THREADS := 4
ANTENNA_JOBS := 3
# ratio over the limit that may stand in the stricter form (220 against 200)
ANTENNA_ALLOWANCE := 0.10
ANTENNA_LEVELS := $(TOP) $(ECO) $(COMPACT) $(ECO2) $(P512)
ANTENNA_GDS_$(TOP) := $(RELEASE_FIX_GDS)
ANTENNA_DEF_$(TOP) := $(RELEASE_FIX_DEF)
ANTENNA_GDS_$(ECO) := $(ECO_GDS)
ANTENNA_DEF_$(ECO) := $(ECO_DEF)
ANTENNA_GDS_$(COMPACT) := $(COMPACT_FIX_GDS)
ANTENNA_DEF_$(COMPACT) := $(COMPACT_FIX_DEF)
ANTENNA_GDS_$(ECO2) := $(ECO2_GDS)
ANTENNA_DEF_$(ECO2) := $(ECO2_DEF)
ANTENNA_GDS_$(P512) := $(P512_BUILD)/$(P512).gds
ANTENNA_DEF_$(P512) := $(P512_BUILD)/final.def
ANTENNA_REPORTS := $(foreach level,$(ANTENNA_LEVELS),$(ANTENNA_BUILD)/$(level)/kit.txt $(ANTENNA_BUILD)/$(level)/strict.txt)

.PHONY: antenna antenna-reports antenna-one

# The layouts come from make signoff (or the levels' gds targets). This
# target reads them and builds none, so it never starts a layout run.
antenna:
	-$(MAKE) --no-print-directory -k -j $(ANTENNA_JOBS) antenna-reports
	@status=0; for report in $(ANTENNA_REPORTS); do \
		if test -f $$report; then head -1 $$report; grep -q '^antenna [^ ]* [a-z]*: PASS' $$report || status=1; \
		else echo "antenna: FAIL no report $$report"; status=1; fi; \
	done; exit $$status

antenna-reports: $(ANTENNA_REPORTS)

$(ANTENNA_BUILD)/strict.drc: $(ANTENNA_KIT_DECK) scripts/antenna_strict.py
	mkdir -p $(@D)
	python3 scripts/antenna_strict.py $< $@

# one deck run: level, form, deck, extra options, GDS, output folder. The deck
# takes a relative report path from the GDS's folder, so both paths are given in full.
antenna_deck_run = mkdir -p $(6) && rm -f $(6)/$(2).lyrdb $(6)/$(2).seconds && start=$$(date +%s) && \
	{ klayout -b -r $(3) -rd input=$(abspath $(5)) -rd topcell=$(TOP) -rd report=$(abspath $(6))/$(2).lyrdb.partial \
		-rd threads=$(ANTENNA_THREADS) $(4) -rd log=$(6)/$(2).deck.log > $(6)/$(2).log 2>&1 \
		|| { echo "antenna $(1) $(2): FAIL the deck stopped, see $(6)/$(2).log"; exit 1; }; } && \
	echo $$(( $$(date +%s) - start )) > $(6)/$(2).seconds && mv $(6)/$(2).lyrdb.partial $(6)/$(2).lyrdb

# the report of one run: level, form, DEF, output folder
antenna_report_run = rm -f $(4)/$(2).txt && \
	python3 scripts/antenna_report.py --lyrdb $(4)/$(2).lyrdb --def $(3) $(ANTENNA_LEFS) --form $(2) --level $(1) \
		--allowance $(ANTENNA_ALLOWANCE) --seconds $(4)/$(2).seconds --csv $(4)/$(2).csv --report $(4)/$(2).txt > /dev/null; \
	test -s $(4)/$(2).txt

define antenna_rules
$(ANTENNA_BUILD)/$(1)/$(2).lyrdb: $(ANTENNA_BUILD)/$(1)/layout.inputs $(3)
	$$(call antenna_deck_run,$(1),$(2),$(3),$(4),$(ANTENNA_GDS_$(1)),$$(@D))

$(ANTENNA_BUILD)/$(1)/$(2).txt: $(ANTENNA_BUILD)/$(1)/$(2).lyrdb $(ANTENNA_BUILD)/$(1)/layout.inputs scripts/antenna_report.py
	$$(call antenna_report_run,$(1),$(2),$(ANTENNA_DEF_$(1)),$$(@D))
endef

$(ANTENNA_BUILD)/%/layout.inputs: FORCE
	@$(call content_stamp,$(ANTENNA_GDS_$*) $(ANTENNA_DEF_$*))

$(foreach level,$(ANTENNA_LEVELS),$(eval $(call antenna_rules,$(level),kit,$(ANTENNA_KIT_DECK),)))
$(foreach level,$(ANTENNA_LEVELS),$(eval $(call antenna_rules,$(level),strict,$(ANTENNA_BUILD)/strict.drc,$(ANTENNA_RULES))))

# both forms on any GDS and DEF, for the bad input
ANTENNA_ONE_BUILD := $(ANTENNA_BUILD)/one
antenna-one: $(ANTENNA_BUILD)/strict.drc
	@test -f "$(ANTENNA_ONE_GDS)" && test -f "$(ANTENNA_ONE_DEF)" || { echo "antenna-one: FAIL give ANTENNA_ONE_GDS and ANTENNA_ONE_DEF"; exit 1; }
	$(call antenna_deck_run,one,kit,$(ANTENNA_KIT_DECK),,$(ANTENNA_ONE_GDS),$(ANTENNA_ONE_BUILD)) & kit=$$!; \
	$(call antenna_deck_run,one,strict,$(ANTENNA_BUILD)/strict.drc,$(ANTENNA_RULES),$(ANTENNA_ONE_GDS),$(ANTENNA_ONE_BUILD)) & strict=$$!; \
	wait $$kit && wait $$strict
	@status=0; for form in kit strict; do \
		$(call antenna_report_run,one,$$form,$(ANTENNA_ONE_DEF),$(ANTENNA_ONE_BUILD)) || status=1; \
		grep -v "^  " $(ANTENNA_ONE_BUILD)/$$form.txt; grep -q '^antenna one [a-z]*: PASS' $(ANTENNA_ONE_BUILD)/$$form.txt || status=1; \
	done; exit $$status
