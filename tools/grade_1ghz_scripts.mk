# The 1 GHz grade's own scripts and hand-off set, on the levels of tools/grade_1ghz.mk
#
# Each target reads the grade's layouts as they stand and never starts one of their
# stages: run make bank-1ghz-all and top-1ghz-all first.

G1_RCX_VIEWS ?= $(G1_BANK_BUILD)/views_rcx
G1_LAYOUT_VIEWS ?= $(G1_BANK_BUILD)/views
G1_FLAT_BUILD ?= build/flat_1ghz
G1_POWER_BUILD ?= build/power_1ghz
G1_SIM_BUILD ?= build/sim_1ghz
G1_HANDOFF ?= build/handoff_1ghz
G1_HANDOFF_SIGNOFF ?= build/signoff/dir_top_1ghz
G1_CORE_PERIOD ?= 1.0
G1_BANK_RECORD ?= dir_bank_1ghz
G1_BANK_POWER_REPORT ?=

g1_bank_final := $(G1_BANK_BUILD)/final
g1_top_final := $(G1_TOP_BUILD)/final

# The top's stage rules apply to the grade's folder in these sub-makes. -o keeps its final
# database as it is, whatever the stamps behind it say.
g1_top_as_built = $(g1_top_vars) -o $(g1_top_final)/dir_top.odb

.PHONY: bank-1ghz-views flat-timing-1ghz idle-power-1ghz top-1ghz-ir scan-shift-bank-1ghz \
  scan-shift-top-1ghz reset-check-1ghz reset-arcs-1ghz targets-1ghz wells-1ghz handoff-1ghz scripts-bank-1ghz scripts-top-1ghz \
  bank-ports-1ghz

# Bank views on one openroad extraction (tools/flow_bank_views.mk), in the grade's folder
bank-1ghz-views: bank-1ghz-rcx-views

# Flat timing
# The laypnr runs take the bank's SPEF of the views above, named by corner as the flat
# rules want it.
flat-timing-1ghz: bank-1ghz-views
	@mkdir -p $(G1_FLAT_BUILD)/bank_spef
	@for corner in ss ff; do \
	  ln -sfn $(abspath $(G1_RCX_VIEWS))/dir_bank_$$corner.spef $(G1_FLAT_BUILD)/bank_spef/$$(echo $$corner | tr a-z A-Z).spef; done
	$(MAKE) $(g1_top_as_built) FLAT_BANK_NETLIST=$(g1_bank_netlist) FLAT_BUILD=$(G1_FLAT_BUILD) \
	  FLAT_BANK_SPEF=$(G1_FLAT_BUILD)/bank_spef FLAT_SDC=$(G1_TOP_SDC) flat-timing

# Split of the flat paths at the bank's pins (flow/flat/bank_ports.tcl), at SS in the
# functional mode on OpenROAD's extraction of both levels, from which the bank's port
# budgets are read
bank-ports-1ghz: flat-timing-1ghz
	@echo "laypnr flow/flat/bank_ports.tcl > $(G1_FLAT_BUILD)/bank_ports.log"
	@PLATFORM_DIR=$(TOP_PLATFORM) CORNER=SS MODE=func SIGNOFF_MODE=func SIGNOFF_CORNER=SS \
	  BANK_NETLIST=$(g1_bank_netlist) TOP_NETLIST=$(g1_top_final)/dir_top.v SDC=$(G1_TOP_SDC) \
	  TOP_SPEF=$(G1_FLAT_BUILD)/rcx/dir_top.spef BANK_SPEF=$(G1_FLAT_BUILD)/rcx/dir_bank.spef \
	  REPORT=$(G1_FLAT_BUILD)/bank_ports_timing.txt SPLIT_REPORT=$(G1_FLAT_BUILD)/bank_ports.txt.new \
	  $(LAYPNR) -threads $(TOP_THREADS) -no_init -exit flow/flat/bank_ports.tcl > $(G1_FLAT_BUILD)/bank_ports.log 2>&1; \
	  status=$$?; if [ $$status = 0 ]; then mv -f $(G1_FLAT_BUILD)/bank_ports.txt.new $(G1_FLAT_BUILD)/bank_ports.txt; \
	  cat $(G1_FLAT_BUILD)/bank_ports.txt; else tail -n 5 $(G1_FLAT_BUILD)/bank_ports.log; fi; exit $$status

# Idle power
# The bench is the project's (tb/, model/), as it is for the 800 MHz netlists. The
# copy's bench adds the tests of the later changes, which these runs do not use.
idle-power-1ghz: bank-1ghz-views
	$(MAKE) $(g1_top_as_built) POWER_BANK_NETLIST=$(g1_bank_netlist) POWER_BUILD=$(G1_POWER_BUILD) \
	  POWER_BANK_SPEF=$(G1_RCX_VIEWS)/dir_bank_tt.spef POWER_SDC=$(G1_TOP_SDC) SIM_BUILD=$(G1_SIM_BUILD) \
	  SIM_PERIOD=$(G1_CORE_PERIOD) idle-power

# IR drop of the top
# Until the bank's first full sign-off writes its row to runs/signoff.csv, the bank's
# power can be taken from a sign-off report with G1_BANK_POWER_REPORT=REPORT.json.
ifeq ($(G1_BANK_POWER_REPORT),)
top-1ghz-ir:
	$(MAKE) $(g1_top_as_built) TOP_BANK_RECORD=$(G1_BANK_RECORD) top-ir
else
g1_bank_power = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("figures", {}).get("power_mw", ""))' \
  $(G1_BANK_POWER_REPORT))

top-1ghz-ir:
	@test -n "$(g1_bank_power)" || { echo "$(G1_BANK_POWER_REPORT): no power_mw figure"; exit 1; }
	@echo "bank power $(g1_bank_power) mW from $(G1_BANK_POWER_REPORT), not from runs/signoff.csv"
	rm -f $(G1_TOP_BUILD)/reports/7_ir.txt
	$(MAKE) $(g1_top_as_built) TOP_BANK_RECORD=$(G1_BANK_RECORD) TOP_BANK_POWER_MW=$(g1_bank_power) top-ir
endif

# Scan shift through every chain
scan-shift-bank-1ghz: $(g1_bank_netlist)
	$(MAKE) SCAN_BANK_NETLIST=$(g1_bank_netlist) SIM_BUILD=$(G1_SIM_BUILD) scan-shift

scan-shift-top-1ghz: $(g1_top_final)/dir_top.v $(g1_bank_netlist)
	$(MAKE) SCAN_TOP_NETLIST=$(g1_top_final)/dir_top.v SCAN_BANK_NETLIST=$(g1_bank_netlist) \
	  SIM_BUILD=$(G1_SIM_BUILD) scan-shift-top

# Reset check on the grade's RTL
# The copy's own description lists its files relative to the copy.
$(G1_SIM_BUILD)/dir_top.json: $(G1_SRC)/designs/dir_top.json
	@mkdir -p $(@D)
	python3 -c 'import json, os, sys; root, path = sys.argv[1:]; design = json.load(open(path)); bench = design["bench"]; \
	  design["files"], bench["files"], bench["inc"] = ([os.path.join(root, name) for name in names] \
	    for names in (design["files"], bench["files"], bench["inc"])); print(json.dumps(design, indent=2))' \
	  $(G1_SRC) $< > $@

reset-check-1ghz: $(G1_SIM_BUILD)/dir_top.json
	$(MAKE) SIM_DESIGN=$< SIM_BUILD=$(G1_SIM_BUILD) reset-check

# Ring reset to ring_in_ready through the synchronizer's clear
reset-arcs-1ghz:
	$(MAKE) $(g1_top_as_built) reset-arcs

# Targets and wells
targets-1ghz: $(g1_bank_final)/dir_bank.def $(g1_top_final)/dir_top.def
	python3 tests/targets.py $^

wells-1ghz: $(g1_top_final)/dir_top.gds
	$(PYTHON_EXE) tests/check_wells.py $<

# Hand-off set
g1_handoff_vars = HANDOFF=$(G1_HANDOFF) HANDOFF_SIGNOFF=$(G1_HANDOFF_SIGNOFF) HANDOFF_BANK_BUILD=$(G1_BANK_BUILD) \
  HANDOFF_BANK_VIEWS=$(G1_RCX_VIEWS) HANDOFF_LAYOUT_VIEWS=$(G1_LAYOUT_VIEWS) HANDOFF_TOP_BUILD=$(G1_TOP_BUILD) \
  HANDOFF_POWER=$(G1_POWER_BUILD) HANDOFF_BANK_SDC=$(G1_BANK_SDC) HANDOFF_TOP_SDC=$(G1_TOP_SDC)

handoff-1ghz:
	$(MAKE) $(g1_handoff_vars) $(G1_HANDOFF)/MANIFEST

# Every part runs, one at a time, and the target fails if any did
scripts-bank-1ghz:
	$(MAKE) -j1 -k scan-shift-bank-1ghz

scripts-top-1ghz:
	$(MAKE) -j1 -k targets-1ghz wells-1ghz scan-shift-top-1ghz top-1ghz-ir flat-timing-1ghz bank-ports-1ghz idle-power-1ghz reset-check-1ghz reset-arcs-1ghz
