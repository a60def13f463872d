# dir_bank synthesis (gatesyn) and layout (laypnr) to the routed database, GDS and views

BANK_BUILD ?= build/bank
BANK_PLATFORM ?= /opt/orfs/flow/platforms/asap7
BANK_THREADS ?= 8
BANK_VT ?= L R SL
BANK_SDC ?= constraints/dir_bank.sdc
# The bank's files in the patched copy of tools/source.mk, listed by name: the copy may not
# exist yet when this is read
bank_modules := bank_pkg bank_ecc_decode bank_ecc_encode bank_line_state bank_miss_table bank_req_buffer \
  bank_retry_queue bank_wait_ways bank_write_buffer dir_bank sram_tag sram_data clock_gate
BANK_RTL ?= $(foreach module,$(bank_modules),$(SOURCE_SRC)/rtl/$(module).sv)
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

BANK_FLOW := flow/bank
# Scripts that a grade's own flow folder wraps, hashed into the floorplan and placement stamps
BANK_FLOW_EXTRA ?=
BANK_SYNTH := $(BANK_BUILD)/synth
BANK_LOGS := $(BANK_BUILD)/logs
BANK_REPORTS := $(BANK_BUILD)/reports
BANK_VIEWS := $(BANK_BUILD)/views
BANK_CORNERS := ss tt ff
BANK_REPAIR_CORNERS := SS FF
BANK_FINAL := $(BANK_BUILD)/final

bank_env = PLATFORM_DIR=$(BANK_PLATFORM) FLOW_DIR=$(BANK_FLOW) RESULTS_DIR=$(BANK_BUILD) SYNTH_DIR=$(BANK_SYNTH) \
           REPORTS_DIR=$(BANK_REPORTS) VIEWS_DIR=$(BANK_VIEWS) SDC_FILE=$(BANK_SDC) \
           BANK_VT='$(BANK_VT)'

# A stage runs again only when the content of its inputs changes, not their dates. Its stamp
# holds a hash of its files and settings and is rewritten only when that hash changes, so
# an unchanged netlist or database written again does not start the stages behind it.
# $(call bank_stamp,files,settings)
define bank_stamp
	@mkdir -p $(@D) $(BANK_LOGS) $(BANK_REPORTS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call bank_laypnr,script,log[,settings]): one layout session, timed
define bank_laypnr
	@echo "laypnr $(1) $(3) > $(2)"
	@start=$$(date +%s); \
	  $(bank_env) $(3) $(LAYPNR) -threads $(BANK_THREADS) -no_init -exit $(1) > $(2) 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(2); \
	  tail -n 3 $(2); exit $$status
endef

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-gds bank-reports bank-timing bank-views bank-pictures bank-counts bank-early bank-all
.PHONY: bank-force

bank-all: bank-timing bank-gds bank-reports bank-views bank-pictures
bank-synth: $(BANK_SYNTH)/dir_bank.v
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-place: $(BANK_BUILD)/3_place.odb
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-route: $(BANK_FINAL)/dir_bank.odb
bank-gds: $(BANK_FINAL)/dir_bank.gds
bank-reports: $(foreach corner,ss ff,$(BANK_REPORTS)/6_route_timing_$(corner).txt)
bank-timing: $(BANK_REPORTS)/3_place_timing.txt
bank-views: $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/dir_bank_$(corner).lib)
bank-pictures: $(BANK_REPORTS)/2_floorplan.png $(BANK_REPORTS)/3_place.png $(BANK_REPORTS)/4_cts.png $(BANK_REPORTS)/6_final.png

# Synthesis
$(BANK_SYNTH)/synth.stamp: source bank-force
	$(call bank_stamp,$(BANK_RTL) tools/synth.tcl $(BANK_SDC),$(BANK_VT) $(BANK_PLATFORM) $(shell $(GATESYN) --version))

$(BANK_SYNTH)/dir_bank.v: $(BANK_SYNTH)/synth.stamp
	@echo "gatesyn dir_bank > $(BANK_LOGS)/1_synth.log"
	@start=$$(date +%s); \
	  $(GATESYN) tools/synth.tcl top=dir_bank out=$(BANK_SYNTH) sdc=$(BANK_SDC) \
	    vt='$(BANK_VT)' threads=$(BANK_THREADS) \
	    platform=$(BANK_PLATFORM) -- $(BANK_RTL) > $(BANK_LOGS)/1_synth.log 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(BANK_LOGS)/1_synth.log; \
	  grep -E 'FLOW-04[0-2]|ERROR' $(BANK_LOGS)/1_synth.log; exit $$status

# Floorplan, scan flops and power grid
$(BANK_BUILD)/floorplan.stamp: $(BANK_SYNTH)/dir_bank.v bank-force
	$(call bank_stamp,$(BANK_SYNTH)/dir_bank.v $(BANK_SDC) $(addprefix $(BANK_FLOW)/,libraries.tcl floorplan.tcl scan_swap.tcl pdn.tcl) $(BANK_FLOW_EXTRA),$(BANK_VT) $(BANK_PLATFORM) $(shell $(LAYPNR) -version))

$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/floorplan.stamp
	$(call bank_laypnr,$(BANK_FLOW)/floorplan.tcl,$(BANK_LOGS)/2_floorplan.log)

# Placement and scan chains
$(BANK_BUILD)/place.stamp: $(BANK_BUILD)/2_floorplan.odb bank-force
	$(call bank_stamp,$(BANK_BUILD)/2_floorplan.odb $(BANK_SDC) $(addprefix $(BANK_FLOW)/,libraries.tcl place.tcl scan_stitch.tcl) flow/common/spares.tcl $(BANK_FLOW_EXTRA),$(BANK_VT))

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/place.stamp
	$(call bank_laypnr,$(BANK_FLOW)/place.tcl,$(BANK_LOGS)/3_place.log)

# Placed timing
$(BANK_BUILD)/timing.stamp: $(BANK_BUILD)/3_place.odb bank-force
	$(call bank_stamp,$(BANK_BUILD)/3_place.odb $(BANK_SDC) $(BANK_FLOW)/libraries.tcl $(BANK_FLOW)/timing.tcl $(BANK_FLOW)/scan_enable.tcl,$(BANK_VT))

$(BANK_REPORTS)/3_place_timing.txt: $(BANK_BUILD)/timing.stamp
	$(call bank_laypnr,$(BANK_FLOW)/timing.tcl,$(BANK_LOGS)/3_place_timing.log)

# Clock tree, with setup and hold repaired at both corners
$(BANK_BUILD)/cts.stamp: $(BANK_BUILD)/3_place.odb bank-force
	$(call bank_stamp,$(BANK_BUILD)/3_place.odb $(BANK_SDC) $(addprefix $(BANK_FLOW)/,libraries.tcl cts.tcl) flow/common/scan_reorder.tcl,$(BANK_VT) $(BANK_REPAIR_CORNERS))

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/cts.stamp
	$(call bank_laypnr,$(BANK_FLOW)/cts.tcl,$(BANK_LOGS)/4_cts.log,CORNERS='$(BANK_REPAIR_CORNERS)')

# Global and detailed routing, fill and supply check
$(BANK_BUILD)/route.stamp: $(BANK_BUILD)/4_cts.odb bank-force
	$(call bank_stamp,$(BANK_BUILD)/4_cts.odb $(BANK_SDC) $(addprefix $(BANK_FLOW)/,libraries.tcl route.tcl),$(BANK_VT) $(BANK_REPAIR_CORNERS))

$(BANK_FINAL)/dir_bank.odb: $(BANK_BUILD)/route.stamp
	$(call bank_laypnr,$(BANK_FLOW)/route.tcl,$(BANK_LOGS)/5_route.log,CORNERS='$(BANK_REPAIR_CORNERS)')

$(BANK_FINAL)/dir_bank.def $(BANK_FINAL)/dir_bank.v: $(BANK_FINAL)/dir_bank.odb
	@test -f $@

# Routed timing in functional mode, one corner a session
$(BANK_BUILD)/report.stamp: $(BANK_FINAL)/dir_bank.odb bank-force
	$(call bank_stamp,$(BANK_FINAL)/dir_bank.odb $(BANK_SDC) $(BANK_FLOW)/libraries.tcl $(BANK_FLOW)/report.tcl $(BANK_FLOW)/scan_enable.tcl,$(BANK_VT))

$(BANK_REPORTS)/6_route_timing_%.txt: $(BANK_BUILD)/report.stamp
	$(call bank_laypnr,$(BANK_FLOW)/report.tcl,$(BANK_LOGS)/6_route_timing_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) SIGNOFF_MODE=func)

# GDS, streamed by KLayout from the final DEF
$(BANK_FINAL)/dir_bank.gds: $(BANK_FINAL)/dir_bank.odb $(BANK_FLOW)/gds.py
	@echo "klayout gds.py > $(BANK_LOGS)/6_gds.log"
	@klayout -zz -rd def_file=$(BANK_FINAL)/dir_bank.def -rd out=$@ -rd platform=$(BANK_PLATFORM) \
	  -r $(BANK_FLOW)/gds.py > $(BANK_LOGS)/6_gds.log 2>&1; status=$$?; tail -n 1 $(BANK_LOGS)/6_gds.log; exit $$status

# Views for the top, one corner a session, from the routed database
$(BANK_BUILD)/views.stamp: $(BANK_FINAL)/dir_bank.odb bank-force
	$(call bank_stamp,$(BANK_FINAL)/dir_bank.odb $(BANK_SDC) $(BANK_FLOW)/libraries.tcl $(BANK_FLOW)/views.tcl,$(BANK_VT))

$(BANK_VIEWS)/dir_bank_%.lib: $(BANK_BUILD)/views.stamp
	@mkdir -p $(BANK_VIEWS)
	$(call bank_laypnr,$(BANK_FLOW)/views.tcl,$(BANK_LOGS)/7_views_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) VIEW_SOURCE=final/dir_bank)

# Pictures, drawn by OpenROAD from the DEF
$(BANK_REPORTS)/%.png: $(BANK_BUILD)/%.odb $(BANK_FLOW)/picture.tcl
	@mkdir -p $(BANK_REPORTS)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(BANK_PLATFORM) DEF_FILE=$(BANK_BUILD)/$*.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_init -exit $(BANK_FLOW)/picture.tcl > $(BANK_LOGS)/$*_picture.log 2>&1

$(BANK_REPORTS)/6_final.png: $(BANK_FINAL)/dir_bank.odb $(BANK_FLOW)/picture.tcl
	@mkdir -p $(BANK_REPORTS)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(BANK_PLATFORM) DEF_FILE=$(BANK_FINAL)/dir_bank.def IMAGE_FILE=$@ \
	  $(OPENROAD) -no_init -exit $(BANK_FLOW)/picture.tcl > $(BANK_LOGS)/6_final_picture.log 2>&1

# Cell counts at the accepted sizes of the miss table
bank-counts: $(foreach entries,8 12 16,$(BANK_BUILD)/counts/miss_$(entries)/synth_counts.txt)
	@for entries in 8 12 16; do \
	  printf 'MISS_ENTRIES=%-3s ' $$entries; \
	  grep -E '^(cells|logic_cells|flops|cell_area_um2)' $(BANK_BUILD)/counts/miss_$$entries/synth_counts.txt | tr '\n' ' '; \
	  echo; done

$(BANK_BUILD)/counts/miss_%/synth_counts.txt: $(BANK_SYNTH)/synth.stamp
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top=dir_bank out=$(@D) sdc=$(BANK_SDC) param=MISS_ENTRIES=$* \
	  vt='$(BANK_VT)' threads=$(BANK_THREADS) platform=$(BANK_PLATFORM) -- $(BANK_RTL) > $(@D)/synth.log 2>&1

# Constraints and taps before routing
bank-early: $(BANK_BUILD)/3_place.odb
	signoff run signoff/dir_bank.toml --early $(BANK_BUILD)/3_place.def --out $(BANK_BUILD)/early

bank-force:
