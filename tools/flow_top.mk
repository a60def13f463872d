# dir_top: synthesis (gatesyn), layout stages (laypnr) to the routed database and the GDS
# merge, included by the top Makefile after flow_bank.mk
#
# Every stage writes a database and a DEF, and starts from the one before it. A stage runs
# again only when the content of its inputs changes: each has a stamp that holds a hash of
# its files and settings, and the stamp is rewritten only when that hash changes.

TOP_BUILD ?= build/top
TOP_PLATFORM ?= /opt/orfs/flow/platforms/asap7
TOP_THREADS ?= 8
TOP_VT ?= L R SL
TOP_SDC ?= constraints/dir_top.sdc
TOP_SHIFT_SDC ?= constraints/dir_top_shift.sdc
# The top's files in the patched copy of tools/source.mk
top_modules := bank_pkg dir_top top_counter top_fifo top_line_buffer top_mem_channel top_merge top_registers \
  top_reset top_ring_node top_steer clock_gate sram_line sync_bit sync_reset
TOP_RTL ?= $(foreach module,$(top_modules),$(SOURCE_SRC)/rtl/$(module).sv)
# The bank is a black box, read only for its ports
TOP_BANK_RTL ?= $(filter-out $(SOURCE_SRC)/rtl/bank_pkg.sv $(SOURCE_SRC)/rtl/clock_gate.sv,$(BANK_RTL))
# The bank's views on the extraction of its hand-off SPEF (tools/flow_bank_views.mk)
TOP_BANK_LEF ?= build/bank/views_rcx/dir_bank.lef
TOP_BANK_LIB ?= build/bank/views_rcx/dir_bank_ss.lib
TOP_BANK_FAST_LIB ?= build/bank/views_rcx/dir_bank_ff.lib
TOP_BANK_TYPICAL_LIB ?= build/bank/views_rcx/dir_bank_tt.lib
TOP_BANK_GDS ?= build/bank/final/dir_bank.gds
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

TOP_FLOW := flow/top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_FINAL := $(TOP_BUILD)/final
TOP_REPAIR_CORNERS ?= SS FF
TOP_ECO_CORNERS ?= SS TT FF

top_env = PLATFORM_DIR=$(TOP_PLATFORM) RESULTS_DIR=$(TOP_BUILD) NETLIST=$(TOP_SYNTH)/dir_top_layout.v \
          SDC_FILE=$(TOP_SDC) BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_LIB) BANK_FAST_LIB=$(TOP_BANK_FAST_LIB)
# Scripts that a grade's own flow folder sources beside its copies of these two
TOP_FLOW_EXTRA ?=
top_views = $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_FLOW)/slow_corner.tcl $(TOP_FLOW_EXTRA)
top_corner_views = $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_FAST_LIB) $(TOP_FLOW)/corners.tcl $(TOP_FLOW_EXTRA)

# $(call top_stamp,files,settings): rewrite the target only if the hash of both changed
define top_stamp
	@mkdir -p $(@D) $(TOP_LOGS) $(TOP_REPORTS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call top_laypnr,script,log[,variables]): one layout session, timed
define top_laypnr
	@echo "laypnr $(1) > $(2)"
	@start=$$(date +%s); \
	  $(top_env) $(3) $(LAYPNR) -threads $(TOP_THREADS) -no_init -exit $(1) > $(2) 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(2); \
	  tail -n 3 $(2); exit $$status
endef

.PHONY: top-synth top-floorplan top-place top-timing top-groute top-pictures top-early top-all top-force \
        top-cts top-route top-eco top-gds top-final-timing top-partial

top-all: top-timing top-groute top-final-timing top-gds top-pictures
top-synth: $(TOP_SYNTH)/dir_top_layout.v
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_2_place.odb
top-timing: $(TOP_REPORTS)/3_3_timing_summary.txt
top-groute: $(TOP_REPORTS)/4_groute_m6.txt
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_FINAL)/dir_top.odb
top-gds: $(TOP_FINAL)/dir_top.gds
top-final-timing: $(TOP_REPORTS)/6_timing_ss.txt $(TOP_REPORTS)/6_timing_ff.txt
top-pictures: $(TOP_REPORTS)/2_1_floorplan.png $(TOP_REPORTS)/3_2_place.png $(TOP_REPORTS)/6_1_eco_shift.png

# Synthesis
$(TOP_SYNTH)/synth.stamp: source top-force
	$(call top_stamp,$(TOP_RTL) $(TOP_BANK_RTL) tools/synth.tcl $(TOP_SDC),$(TOP_VT) $(TOP_PLATFORM) $(shell $(GATESYN) --version))

$(TOP_SYNTH)/dir_top.v: $(TOP_SYNTH)/synth.stamp
	@echo "gatesyn dir_top > $(TOP_LOGS)/1_synth.log"
	@start=$$(date +%s); \
	  $(GATESYN) tools/synth.tcl top=dir_top out=$(TOP_SYNTH) sdc=$(TOP_SDC) blackbox=dir_bank \
	    vt='$(TOP_VT)' threads=$(TOP_THREADS) platform=$(TOP_PLATFORM) -- $(TOP_RTL) $(TOP_BANK_RTL) \
	    > $(TOP_LOGS)/1_synth.log 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/1_synth.log; \
	  grep -E 'FLOW-04[0-2]|ERROR' $(TOP_LOGS)/1_synth.log; exit $$status

# gatesyn writes the black box with its MISS_ENTRIES override (OUT-019), which the layout
# reader refuses. The bank's views are built at that same value.
$(TOP_SYNTH)/dir_top_layout.v: $(TOP_SYNTH)/dir_top.v
	sed -E 's/^(  dir_bank) #\(\.MISS_ENTRIES\([^)]*\)\) /\1 /' $< > $@
	@test $$(grep -c '^  dir_bank u_bank[0-3] ' $@) -eq 4 || { echo "expected four dir_bank instances in $@"; exit 1; }

# Floorplan, after the bank's slow view (which brings its abstract with it)
$(TOP_BUILD)/floorplan.stamp: $(TOP_SYNTH)/dir_top_layout.v $(TOP_BANK_LIB) top-force
	$(call top_stamp,$(TOP_SYNTH)/dir_top_layout.v $(TOP_SDC) $(top_views) $(TOP_FLOW)/floorplan.tcl,$(TOP_PLATFORM) $(shell $(LAYPNR) -version))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(call top_laypnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_LOGS)/2_1_floorplan.log)

# Scan flops
$(TOP_BUILD)/scan_swap.stamp: $(TOP_BUILD)/2_1_floorplan.odb top-force
	$(call top_stamp,$(TOP_BUILD)/2_1_floorplan.odb $(top_views) $(TOP_FLOW)/scan_swap.tcl,)

$(TOP_BUILD)/2_2_scan_swap.odb: $(TOP_BUILD)/scan_swap.stamp
	$(call top_laypnr,$(TOP_FLOW)/scan_swap.tcl,$(TOP_LOGS)/2_2_scan_swap.log)

# Power grid
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/2_2_scan_swap.odb top-force
	$(call top_stamp,$(TOP_BUILD)/2_2_scan_swap.odb $(top_views) $(TOP_FLOW)/pdn.tcl,)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(call top_laypnr,$(TOP_FLOW)/pdn.tcl,$(TOP_LOGS)/2_3_pdn.log)

# First placement and scan chains
$(TOP_BUILD)/scan_stitch.stamp: $(TOP_BUILD)/2_3_pdn.odb top-force
	$(call top_stamp,$(TOP_BUILD)/2_3_pdn.odb $(TOP_SDC) $(top_views) $(TOP_FLOW)/scan_stitch.tcl,)

$(TOP_BUILD)/3_1_scan_stitch.odb: $(TOP_BUILD)/scan_stitch.stamp
	$(call top_laypnr,$(TOP_FLOW)/scan_stitch.tcl,$(TOP_LOGS)/3_1_scan_stitch.log)

# Placement
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/3_1_scan_stitch.odb top-force
	$(call top_stamp,$(TOP_BUILD)/3_1_scan_stitch.odb $(TOP_SDC) $(top_views) $(TOP_FLOW)/place.tcl flow/common/spares.tcl,)

$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/place.stamp
	$(call top_laypnr,$(TOP_FLOW)/place.tcl,$(TOP_LOGS)/3_2_place.log)

# Placed timing at the slow corner
$(TOP_BUILD)/timing.stamp: $(TOP_BUILD)/3_2_place.odb top-force
	$(call top_stamp,$(TOP_BUILD)/3_2_place.odb $(TOP_SDC) $(top_views) $(TOP_FLOW)/timing.tcl,)

$(TOP_REPORTS)/3_3_timing_summary.txt: $(TOP_BUILD)/timing.stamp
	$(call top_laypnr,$(TOP_FLOW)/timing.tcl,$(TOP_LOGS)/3_3_timing.log)

# Global route trial, with M6 over the banks
$(TOP_BUILD)/groute.stamp: $(TOP_BUILD)/3_2_place.odb top-force
	$(call top_stamp,$(TOP_BUILD)/3_2_place.odb $(TOP_SDC) $(top_views) $(TOP_FLOW)/groute_trial.tcl $(TOP_FLOW)/m6_usage.tcl,)

$(TOP_REPORTS)/4_groute_m6.txt: $(TOP_BUILD)/groute.stamp
	$(call top_laypnr,$(TOP_FLOW)/groute_trial.tcl,$(TOP_LOGS)/4_groute_trial.log)

# Clock trees and repair at both corners
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_2_place.odb top-force
	$(call top_stamp,$(TOP_BUILD)/3_2_place.odb $(TOP_SDC) $(top_corner_views) $(TOP_FLOW)/cts.tcl flow/common/scan_reorder.tcl,$(TOP_REPAIR_CORNERS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	$(call top_laypnr,$(TOP_FLOW)/cts.tcl,$(TOP_LOGS)/4_cts.log,CORNERS='$(TOP_REPAIR_CORNERS)')

# Global route, repair on its parasitics, M6 over the banks
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/4_cts.odb top-force
	$(call top_stamp,$(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(top_corner_views) $(addprefix $(TOP_FLOW)/,route.tcl m6_usage.tcl) tools/top_route_hook.tcl,$(TOP_REPAIR_CORNERS))

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/route.stamp
	$(call top_laypnr,$(TOP_FLOW)/route.tcl,$(TOP_LOGS)/5_1_global_route.log,CORNERS='$(TOP_REPAIR_CORNERS)' ROUTE_HOOK=tools/top_route_hook.tcl)

# Detailed route, fill and the supply check
$(TOP_BUILD)/detail_route.stamp: $(TOP_BUILD)/5_1_global_route.odb top-force
	$(call top_stamp,$(TOP_BUILD)/5_1_global_route.odb $(TOP_FLOW)/detail_route.tcl,)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/detail_route.stamp
	$(call top_laypnr,$(TOP_FLOW)/detail_route.tcl,$(TOP_LOGS)/5_2_route.log)

# ECO on the routed database: slew, clock-pin slew at TT and hold, judged on openroad's
# extraction of the stage's start DEF (flow/top/extract.tcl), which agrees with the
# sign-off's where laypnr's own read a long net's far-end slew 46 ps faster
# $(call top_extract,stage): openroad's extraction of TOP_BUILD/STAGE.def, timed
define top_extract
	@echo "openroad extract.tcl $(1).def > $(TOP_LOGS)/$(1)_extract.log"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(TOP_PLATFORM) BANK_LEF=$(TOP_BANK_LEF) DEF=$(TOP_BUILD)/$(1).def SPEF=$(TOP_BUILD)/$(1)_rcx.spef.new \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit $(TOP_FLOW)/extract.tcl > $(TOP_LOGS)/$(1)_extract.log 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/$(1)_extract.log; \
	  grep -E '^extract|Error' $(TOP_LOGS)/$(1)_extract.log; \
	  if [ $$status = 0 ]; then mv -f $(TOP_BUILD)/$(1)_rcx.spef.new $(TOP_BUILD)/$(1)_rcx.spef; fi; exit $$status
endef

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/5_2_route.odb top-force
	$(call top_stamp,$(TOP_BUILD)/5_2_route.odb $(TOP_SDC) $(top_corner_views) $(TOP_BANK_TYPICAL_LIB) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl tools/top_route_hook.tcl,$(TOP_ECO_CORNERS) $(TOP_PLATFORM))

$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/eco.stamp
	$(call top_extract,5_2_route)
	$(call top_laypnr,$(TOP_FLOW)/eco.tcl,$(TOP_LOGS)/6_eco.log,CORNERS='$(TOP_ECO_CORNERS)' BANK_TYPICAL_LIB=$(TOP_BANK_TYPICAL_LIB) ROUTE_HOOK=tools/top_route_hook.tcl ECO_START=5_2_route ECO_STAGE=6_eco ECO_SPEF=$(TOP_BUILD)/5_2_route_rcx.spef)

# The same ECO under the shift constraints, which writes the final database
# A grade may name a last stage (TOP_TRIM) that runs on the shift ECO's result, in the
# functional mode at SS and FF, and writes the final database in its place.
TOP_TRIM ?=
$(TOP_BUILD)/eco_shift.stamp: $(TOP_BUILD)/6_eco.odb top-force
	$(call top_stamp,$(TOP_BUILD)/6_eco.odb $(TOP_SHIFT_SDC) $(top_corner_views) $(TOP_BANK_TYPICAL_LIB) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl tools/top_route_hook.tcl $(TOP_TRIM),$(TOP_ECO_CORNERS) $(TOP_PLATFORM))

$(TOP_FINAL)/dir_top.odb: $(TOP_BUILD)/eco_shift.stamp
	@mkdir -p $(TOP_FINAL)
	$(call top_extract,6_eco)
	$(call top_laypnr,$(TOP_FLOW)/eco.tcl,$(TOP_LOGS)/6_1_eco_shift.log,CORNERS='$(TOP_ECO_CORNERS)' BANK_TYPICAL_LIB=$(TOP_BANK_TYPICAL_LIB) ROUTE_HOOK=tools/top_route_hook.tcl SDC_FILE=$(TOP_SHIFT_SDC) ECO_START=6_eco ECO_STAGE=6_1_eco_shift ECO_FINAL=1 ECO_SPEF=$(TOP_BUILD)/6_eco_rcx.spef)
	$(if $(TOP_TRIM),$(call top_extract,6_1_eco_shift))
	$(if $(TOP_TRIM),$(call top_laypnr,$(TOP_TRIM),$(TOP_LOGS)/6_2_trim.log,CORNERS='SS FF' ROUTE_HOOK=tools/top_route_hook.tcl ECO_START=6_1_eco_shift ECO_SPEF=$(TOP_BUILD)/6_1_eco_shift_rcx.spef))

$(TOP_BUILD)/6_1_eco_shift.odb: $(TOP_FINAL)/dir_top.odb

# Routed timing, one corner a session, with extracted wires
$(TOP_BUILD)/final_timing.stamp: $(TOP_FINAL)/dir_top.odb top-force
	$(call top_stamp,$(TOP_FINAL)/dir_top.odb $(TOP_SDC) $(top_corner_views) $(TOP_FLOW)/final_timing.tcl,)

$(TOP_REPORTS)/6_timing_%.txt: $(TOP_BUILD)/final_timing.stamp
	$(call top_laypnr,$(TOP_FLOW)/final_timing.tcl,$(TOP_LOGS)/6_timing_$*.log,CORNERS=$(shell echo $* | tr a-z A-Z))

# GDS: the top's DEF streamed with the cells' and the bank's layouts. The line-buffer
# macros have no layout in the platform and keep their LEF abstract, as in the bank's GDS.
$(TOP_BUILD)/gds.stamp: $(TOP_FINAL)/dir_top.odb top-force
	$(call top_stamp,$(TOP_FINAL)/dir_top.def $(TOP_BANK_LEF) $(wildcard $(TOP_BANK_GDS)) $(TOP_FLOW)/merge_gds.py,$(TOP_PLATFORM) $(TOP_BANK_GDS))

$(TOP_FINAL)/dir_top.gds: $(TOP_BUILD)/gds.stamp
	@echo "klayout merge_gds.py > $(TOP_LOGS)/6_gds.log"
	@PLATFORM_DIR=$(TOP_PLATFORM) DEF=$(TOP_FINAL)/dir_top.def BANK_LEF=$(TOP_BANK_LEF) BANK_GDS=$(TOP_BANK_GDS) \
	  GDS=$@ klayout -zz -r $(TOP_FLOW)/merge_gds.py > $(TOP_LOGS)/6_gds.log 2>&1; status=$$?; \
	  tail -n 3 $(TOP_LOGS)/6_gds.log; exit $$status

# Static IR drop with each bank's current spread over the top's grid at the bank,
# standing in for sign-off's, which draws a bank's whole current at its centre
.PHONY: top-ir
top-ir: $(TOP_REPORTS)/7_ir.txt

TOP_SIGNOFF ?= signoff/dir_top.toml
TOP_LIMITS ?= signoff/dir_top.limits.toml
# The bank's power comes from its row of runs/signoff.csv. A level without a row yet can
# name the figure in TOP_BANK_POWER_MW instead.
TOP_BANK_RECORD ?= dir_bank
TOP_BANK_POWER_MW ?=
$(TOP_REPORTS)/7_ir.txt: $(TOP_FINAL)/dir_top.odb $(TOP_FLOW)/ir.tcl $(TOP_SIGNOFF) $(TOP_LIMITS) runs/signoff.csv
	$(call top_laypnr,$(TOP_FLOW)/ir.tcl,$(TOP_LOGS)/7_ir.log,CORNERS=TT BANK_TYPICAL_LIB=$(TOP_BANK_TYPICAL_LIB) SOURCES=$(TOP_SIGNOFF) \
	  TOP_LIMITS_FILE=$(TOP_LIMITS) BANK_RECORD=$(TOP_BANK_RECORD) $(if $(TOP_BANK_POWER_MW),BANK_POWER_MW=$(TOP_BANK_POWER_MW)))

# ring_rst_n to ring_in_ready through the ring synchronizer's clear, at SS on the final
# timing's extraction (flow/top/reset_arcs.tcl); the same run with those arcs left off,
# as the layout and the sign-off time them, must find no path and fail
.PHONY: reset-arcs
reset-arcs: $(TOP_REPORTS)/6_timing_ss.txt flow/top/reset_arcs.tcl
	@echo "laypnr flow/top/reset_arcs.tcl > $(TOP_LOGS)/7_reset_arcs.log"
	@$(top_env) CORNERS=SS $(LAYPNR) -threads $(TOP_THREADS) -no_init -exit flow/top/reset_arcs.tcl \
	  > $(TOP_LOGS)/7_reset_arcs.log 2>&1; status=$$?; grep -h "^RESET ARCS" $(TOP_LOGS)/7_reset_arcs.log; \
	  grep -q "^RESET ARCS PASS" $(TOP_LOGS)/7_reset_arcs.log && exit $$status; exit 1
	@$(top_env) CORNERS=SS RESET_ARCS=0 $(LAYPNR) -threads $(TOP_THREADS) -no_init -exit flow/top/reset_arcs.tcl \
	  > $(TOP_LOGS)/7_reset_arcs_off.log 2>&1; \
	  if grep -q "^RESET ARCS FAIL: no timed path" $(TOP_LOGS)/7_reset_arcs_off.log; then \
	    echo "with the clear arcs off the check finds no path and fails, as it must"; \
	  else echo "the check did not fail with the clear arcs off"; grep -h "^RESET ARCS" $(TOP_LOGS)/7_reset_arcs_off.log; exit 1; fi

# Sign-off of the routed top without the decks, function and power
top-partial: $(TOP_FINAL)/dir_top.odb
	signoff run signoff/dir_top.toml --only slack,electrical,clocks,placement,routing,grid --out $(TOP_BUILD)/so_partial

# Pictures, drawn by OpenROAD from the DEF
$(TOP_REPORTS)/%.png: $(TOP_BUILD)/%.odb $(TOP_FLOW)/picture.tcl
	@mkdir -p $(TOP_REPORTS)
	$(top_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE_PNG=$@ \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit $(TOP_FLOW)/picture.tcl > $(TOP_LOGS)/$*_picture.log 2>&1

# Constraints and taps before routing, in both modes
top-early: $(TOP_BUILD)/3_2_place.odb
	signoff run signoff/dir_top.toml --early $(TOP_BUILD)/3_2_place.def --out $(TOP_BUILD)/early

top-force:

# Flat timing across both levels: the routed top with the routed bank in its four
# places, each level's extracted parasitics, both modes at the slow and fast corners,
# one session each. It runs once on laypnr's extraction of the top (with FLAT_BANK_SPEF
# for the bank) and once, in rcx/, on openroad's extraction of both levels, which is
# the hand-off's and agrees with the sign-off's. The bank's DEF is the one beside the
# netlist that is named, so that a grade's flat timing extracts its own bank.
FLAT_BUILD ?= build/flat
FLAT_BANK_SPEF ?= build/signoff/dir_bank/parasitics
FLAT_BANK_NETLIST ?= $(BANK_BUILD)/final/dir_bank.v
FLAT_BANK_DEF ?= $(FLAT_BANK_NETLIST:.v=.def)
FLAT_SDC ?= constraints/dir_top.sdc
FLAT_SHIFT_SDC ?= constraints/dir_top_shift.sdc
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
flat_inputs := $(TOP_FINAL)/dir_top.v $(FLAT_BANK_NETLIST) flow/flat/timing.tcl $(FLAT_SDC) $(FLAT_SHIFT_SDC)

.PHONY: flat-timing
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).txt $(FLAT_BUILD)/rcx/$(run).txt)
	@{ echo "worst slack (ps)  setup, laypnr  hold, laypnr  setup, openroad  hold, openroad"; \
	  for run in $(FLAT_RUNS); do \
	    set -- $$(awk '$$1 ~ /^(setup|hold)_worst_slack_ps$$/ { print $$2 }' $(FLAT_BUILD)/$$run.txt $(FLAT_BUILD)/rcx/$$run.txt); \
	    if [ $$# -ne 4 ]; then echo "$$run: a report lacks its worst slack" >&2; exit 1; fi; \
	    printf '%-16s %14s %13s %16s %15s\n' $$run "$$@"; \
	  done; } > $(FLAT_BUILD)/summary.txt; status=$$?; cat $(FLAT_BUILD)/summary.txt; exit $$status

# $(call flat_session,top SPEF,bank SPEF): the mode and corner of the target's stem; a
# SPEF name may hold the corner as $$corner (SS) or $$lower (ss)
define flat_session
	@mkdir -p $(@D)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2 | tr a-z A-Z); \
	  lower=$$(echo $$corner | tr A-Z a-z); sdc=$(FLAT_SDC); \
	  if [ $$mode = shift ]; then sdc=$(FLAT_SHIFT_SDC); fi; \
	  echo "laypnr flow/flat/timing.tcl, $$mode at $$corner > $(@D)/$*.log"; \
	  start=$$(date +%s); \
	  PLATFORM_DIR=$(TOP_PLATFORM) CORNER=$$corner MODE=$$mode SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner \
	  BANK_NETLIST=$(FLAT_BANK_NETLIST) TOP_NETLIST=$(TOP_FINAL)/dir_top.v SDC=$$sdc \
	  TOP_SPEF=$(1) BANK_SPEF=$(2) REPORT=$@.new \
	  $(LAYPNR) -threads $(TOP_THREADS) -no_init -exit flow/flat/timing.tcl > $(@D)/$*.log 2>&1; \
	  status=$$?; echo "run time $$(( $$(date +%s) - start )) s" >> $(@D)/$*.log; \
	  head -5 $@.new; if [ $$status = 0 ]; then mv $@.new $@; fi; exit $$status
endef

# $(call flat_extract,variables): openroad's extraction of one level's DEF
define flat_extract
	@mkdir -p $(@D)
	@echo "openroad flow/handoff/parasitics.tcl > $(@:.spef=.log)"
	@start=$$(date +%s); \
	  PLATFORM_DIR=$(TOP_PLATFORM) $(1) SPEF=$@.new \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit flow/handoff/parasitics.tcl > $(@:.spef=.log) 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(@:.spef=.log); \
	  grep -E '^parasitics: [0-9]|Error' $(@:.spef=.log); \
	  if [ $$status = 0 ]; then mv -f $@.new $@; fi; exit $$status
endef

# laypnr's extraction of the top
$(FLAT_BUILD)/%.txt: $(flat_inputs)
	$(call flat_session,$(TOP_FINAL)/dir_top_$$lower.spef,$(FLAT_BANK_SPEF)/$$corner.spef)

# openroad's extraction of both levels
$(FLAT_BUILD)/rcx/dir_top.spef: $(TOP_FINAL)/dir_top.def $(TOP_BANK_LEF) flow/handoff/parasitics.tcl
	$(call flat_extract,LEVEL=top DEF=$(TOP_FINAL)/dir_top.def BANK_LEF=$(TOP_BANK_LEF))

$(FLAT_BUILD)/rcx/dir_bank.spef: $(FLAT_BANK_DEF) flow/handoff/parasitics.tcl
	$(call flat_extract,LEVEL=bank DEF=$(FLAT_BANK_DEF))

$(FLAT_BUILD)/rcx/%.txt: $(flat_inputs) $(FLAT_BUILD)/rcx/dir_top.spef $(FLAT_BUILD)/rcx/dir_bank.spef
	$(call flat_session,$(FLAT_BUILD)/rcx/dir_top.spef,$(FLAT_BUILD)/rcx/dir_bank.spef)
