# Bank views for the top, all on one openroad extraction: the routed bank's SPEF at each
# corner, and laypnr's timing model of each corner on that SPEF, one session a corner. The
# abstract is the one that the bank's own views session writes (tools/flow_bank.mk). The
# hand-off's SPEF and the flat timing read the same extraction.

BANK_RCX_VIEWS = $(BANK_BUILD)/views_rcx
BANK_VIEW_THREADS ?= 4
bank_rcx_corners := ss tt ff
bank_rcx_spefs = $(foreach corner,$(bank_rcx_corners),$(BANK_RCX_VIEWS)/dir_bank_$(corner).spef)
bank_rcx_libs = $(foreach corner,$(bank_rcx_corners),$(BANK_RCX_VIEWS)/dir_bank_$(corner).lib)

.PHONY: bank-rcx-views

bank-rcx-views: $(bank_rcx_libs) $(BANK_RCX_VIEWS)/dir_bank.lef

$(BANK_BUILD)/views_rcx_spef.stamp: $(BANK_FINAL)/dir_bank.odb bank-force
	$(call content_stamp,$(BANK_FINAL)/dir_bank.def flow/handoff/parasitics.tcl $(BANK_PLATFORM)/setRC.tcl $(BANK_PLATFORM)/rcx_patterns.rules,$(shell $(OPENROAD) -version))

$(bank_rcx_spefs) &: $(BANK_BUILD)/views_rcx_spef.stamp
	@mkdir -p $(BANK_RCX_VIEWS) $(BANK_LOGS)
	@rm -f $(bank_rcx_spefs)
	@echo "openroad flow/handoff/parasitics.tcl > $(BANK_LOGS)/7_views_rcx_spef.log"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(BANK_PLATFORM) LEVEL=bank DEF=$(BANK_FINAL)/dir_bank.def SPEF='$(bank_rcx_spefs)' \
	  $(OPENROAD) -threads $(BANK_VIEW_THREADS) -no_init -exit flow/handoff/parasitics.tcl > $(BANK_LOGS)/7_views_rcx_spef.log 2>&1; \
	  status=$$?; echo "run time $$(( $$(date +%s) - start )) s" >> $(BANK_LOGS)/7_views_rcx_spef.log; \
	  grep -E '^parasitics: |Error' $(BANK_LOGS)/7_views_rcx_spef.log; \
	  if [ $$status != 0 ]; then rm -f $(bank_rcx_spefs); fi; exit $$status

$(BANK_BUILD)/views_rcx_model.stamp: $(BANK_FINAL)/dir_bank.odb bank-force
	$(call content_stamp,$(BANK_FINAL)/dir_bank.odb $(BANK_SDC) $(BANK_FLOW)/libraries.tcl $(BANK_FLOW)/views.tcl,$(BANK_VT) $(BANK_PLATFORM) $(shell $(LAYPNR) -version))

# With a SPEF the session reads it and writes the model only
$(BANK_RCX_VIEWS)/dir_bank_%.lib: $(BANK_BUILD)/views_rcx_model.stamp $(BANK_RCX_VIEWS)/dir_bank_%.spef
	@mkdir -p $(BANK_RCX_VIEWS) $(BANK_LOGS)
	@rm -f $@
	@echo "laypnr flow/bank/views.tcl at $* on $(BANK_RCX_VIEWS)/dir_bank_$*.spef > $(BANK_LOGS)/7_views_rcx_$*.log"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(BANK_PLATFORM) FLOW_DIR=$(BANK_FLOW) SDC_FILE=$(BANK_SDC) BANK_VT='$(BANK_VT)' \
	  CORNER=$$(echo $* | tr a-z A-Z) RESULTS_DIR=$(BANK_FINAL) VIEW_SOURCE=dir_bank VIEWS_DIR=$(BANK_RCX_VIEWS) \
	  VIEW_SPEF=$(BANK_RCX_VIEWS)/dir_bank_$*.spef \
	  $(LAYPNR) -threads $(BANK_VIEW_THREADS) -no_init -exit $(BANK_FLOW)/views.tcl > $(BANK_LOGS)/7_views_rcx_$*.log 2>&1; \
	  status=$$?; echo "run time $$(( $$(date +%s) - start )) s" >> $(BANK_LOGS)/7_views_rcx_$*.log; \
	  grep '^views' $(BANK_LOGS)/7_views_rcx_$*.log; tail -n 1 $(BANK_LOGS)/7_views_rcx_$*.log; exit $$status

$(BANK_RCX_VIEWS)/dir_bank.lef: $(BANK_VIEWS)/dir_bank_ss.lib
	@mkdir -p $(@D)
	cp $(BANK_VIEWS)/dir_bank.lef $@
