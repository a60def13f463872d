# Views of the bank with both changes, all on one openroad extraction of its final DEF
# (flow/handoff/parasitics.tcl): the top is built and signed off on these models, and the
# flat runs and the hand-off set read the same SPEF.

BANK_ECO2_BUILD ?= build/bank_eco2
BANK_ECO2_ABSTRACT ?= $(BANK_ECO2_BUILD)/frozen/views/dir_bank.lef
BANK_ECO2_THREADS ?= 4
LAYPNR ?= laypnr
OPENROAD ?= openroad

bank_eco2_final := $(BANK_ECO2_BUILD)/final
bank_eco2_views := $(BANK_ECO2_BUILD)/views
bank_eco2_layout_views := $(BANK_ECO2_BUILD)/layout_views
bank_eco2_logs := $(BANK_ECO2_BUILD)/logs
bank_eco2_view_corners := ss tt ff
bank_eco2_spefs := $(foreach corner,$(bank_eco2_view_corners),$(bank_eco2_views)/dir_bank_$(corner).spef)
bank_eco2_libs := $(foreach corner,$(bank_eco2_view_corners),$(bank_eco2_views)/dir_bank_$(corner).lib)

# $(call bank_eco2_view,corner,folder,log[,spef]): flow/bank/views.tcl at one corner, timed.
# With a SPEF the session reads it and writes the model only.
define bank_eco2_view
	@mkdir -p $(2) $(bank_eco2_logs)
	@rm -f $(2)/dir_bank_$(1).lib
	@echo "laypnr flow/bank/views.tcl at $(1)$(if $(4), on $(4)) > $(3)"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(BANK_PLATFORM) FLOW_DIR=flow/bank SDC_FILE=$(BANK_SDC) BANK_VT='$(BANK_VT)' \
	  CORNER=$$(echo $(1) | tr a-z A-Z) RESULTS_DIR=$(bank_eco2_final) VIEW_SOURCE=dir_bank VIEWS_DIR=$(2) \
	  $(if $(4),VIEW_SPEF=$(4)) $(LAYPNR) -threads $(BANK_ECO2_THREADS) -no_init -exit flow/bank/views.tcl > $(3) 2>&1; \
	  status=$$?; echo "run time $$(( $$(date +%s) - start )) s" >> $(3); \
	  grep '^views' $(3); tail -n 1 $(3); exit $$status
endef

.PHONY: bank-eco2-views bank-eco2-views-force

bank-eco2-views: $(bank_eco2_libs) $(bank_eco2_views)/dir_bank.lef
	@echo "abstract unchanged: $(bank_eco2_views)/dir_bank.lef equals $(BANK_ECO2_ABSTRACT)"

# Extraction
$(BANK_ECO2_BUILD)/views_spef.stamp: $(bank_eco2_final)/dir_bank.def bank-eco2-views-force
	$(call bank_eco_stamp,$< flow/handoff/parasitics.tcl $(BANK_PLATFORM)/setRC.tcl $(BANK_PLATFORM)/rcx_patterns.rules,$(shell $(OPENROAD) -version))

# The platform has one set of extraction rules, so the session writes the same extraction
# into the file of each corner
$(bank_eco2_spefs) &: $(BANK_ECO2_BUILD)/views_spef.stamp
	@mkdir -p $(bank_eco2_views) $(bank_eco2_logs)
	@rm -f $(bank_eco2_spefs)
	@echo "openroad flow/handoff/parasitics.tcl > $(bank_eco2_logs)/7_spef.log"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(BANK_PLATFORM) LEVEL=bank DEF=$(bank_eco2_final)/dir_bank.def SPEF='$(bank_eco2_spefs)' \
	  $(OPENROAD) -threads $(BANK_ECO2_THREADS) -no_init -exit flow/handoff/parasitics.tcl > $(bank_eco2_logs)/7_spef.log 2>&1; \
	  status=$$?; echo "run time $$(( $$(date +%s) - start )) s" >> $(bank_eco2_logs)/7_spef.log; \
	  grep -E '^parasitics: |Error' $(bank_eco2_logs)/7_spef.log; tail -n 1 $(bank_eco2_logs)/7_spef.log; \
	  if [ $$status != 0 ]; then rm -f $(bank_eco2_spefs); fi; exit $$status

# Timing models on that extraction, one corner a session
$(BANK_ECO2_BUILD)/views_model.stamp: $(bank_eco2_final)/dir_bank.odb bank-eco2-views-force
	$(call bank_eco_stamp,$< $(BANK_SDC) flow/bank/libraries.tcl flow/bank/views.tcl,$(BANK_VT) $(BANK_PLATFORM) $(shell $(LAYPNR) -version))

$(bank_eco2_views)/dir_bank_%.lib: $(BANK_ECO2_BUILD)/views_model.stamp $(bank_eco2_views)/dir_bank_%.spef
	$(call bank_eco2_view,$*,$(bank_eco2_views),$(bank_eco2_logs)/7_views_$*.log,$(bank_eco2_views)/dir_bank_$*.spef)

# views.tcl writes the abstract only from its own extraction, so a session at SS without
# the SPEF writes it into a folder of its own. The models that those sessions write are
# kept there too, for the hand-off's comparison, and nothing else reads them.
$(bank_eco2_layout_views)/dir_bank_%.lib: $(BANK_ECO2_BUILD)/views_model.stamp
	$(call bank_eco2_view,$*,$(bank_eco2_layout_views),$(bank_eco2_logs)/7_layout_views_$*.log)

# The top places the bank by its abstract, which the ECO must leave exactly as it was
$(bank_eco2_views)/dir_bank.lef: $(bank_eco2_layout_views)/dir_bank_ss.lib $(BANK_ECO2_ABSTRACT)
	@rm -f $@
	@cmp $(bank_eco2_layout_views)/dir_bank.lef $(BANK_ECO2_ABSTRACT) || \
	  { echo "the ECO changed the bank's abstract: $(bank_eco2_layout_views)/dir_bank.lef differs from $(BANK_ECO2_ABSTRACT)"; exit 1; }
	cp $(bank_eco2_layout_views)/dir_bank.lef $@

bank-eco2-views-force:
