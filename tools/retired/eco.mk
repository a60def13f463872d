# Late change to victim choice, run in poppy and synthesized by gatesyn on a patched copy of the
# sources, and laid into the frozen bank by laypnr as an ECO

ECO_BUILD ?= build/eco_late
ECO_PATCH ?= eco/late_change.patch
ECO_SOURCES ?= rtl tb model designs sim
ECO_TEST ?= late_change
ECO_THREADS ?= 4
ECO_FROZEN_RTL ?= rtl
ECO_BANK_NETLIST ?= build/bank/final/dir_bank.v
ECO_TOP_NETLIST ?= build/top/final/dir_top.v
ECO_CELL_GROUPS := AO INVBUF OA SEQ SIMPLE

ECO_SRC := $(ECO_BUILD)/src
ECO_FROZEN := $(ECO_BUILD)/frozen

# The patched bank's sources, from the copy's own list, read when a recipe runs
ECO_BANK_FILES = $$(python3 -c 'import json; print(" ".join("$(ECO_SRC)/" + name for name in json.load(open("$(ECO_SRC)/designs/dir_bank.json"))["files"]))')

# The only failures that the frozen design may show in the new test: the order of each
# case's commands, the later lookup of the way that the request should have taken, and
# the reference model's unchanged writeback
ECO_EXPECTED := (late change, bank [0-3], ((lookup|update) of B(, other ways reserved)?|update filled while parked|two parked updates of [AD] and X|update of E in way [03] filled (before|after) the head retires): .*|victim write of line [0-9a-f]+ holds none of its updates, while the update accepted in cycle [0-9]+ is unanswered: a line was written back unchanged)

.PHONY: eco-source eco-frozen-source eco-sim eco-frozen eco-frozen-netlist eco-seeds eco-seeds-frozen eco-synth

# $(call eco_copy,folder): the working sources with the patch applied. A hunk that does
# not apply exactly stops the target. The copy is made beside the folder and replaces it
# only when its content differs, because a sign-off may be reading the folder meanwhile.
define eco_copy
	@rm -rf $(1).new && mkdir -p $(1).new/logs
	cp -r $(ECO_SOURCES) $(1).new/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(1).new -i $(abspath $(ECO_PATCH))
	cd $(1).new && python3 -c 'import json, sys; d = json.load(open("designs/dir_top.json")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in b["inc"]] + d["files"] + b["files"]))' > dir_tb.f
	cd $(1).new && python3 -c 'import json; print("\n".join(json.load(open("designs/dir_top.json"))["bench"]["plusargs"]))' > runs.txt
	@if [ -d $(1) ] && diff -rq -x logs $(1).new $(1) > /dev/null; then \
	  rm -rf $(1).new; mkdir -p $(1)/logs; echo "$(1): unchanged"; \
	else rm -rf $(1) && mv $(1).new $(1); fi
endef

# $(call eco_run,folder,file list,plusargs,log): one run from inside the copy, timed
define eco_run
start=$$(date +%s.%N); \
  ( cd $(1) && $(POPPY) sim -nospecify -initreg $(SIM_INIT) --threads $(ECO_THREADS) $(2) \
    --top dir_tb --seed $(SIM_SEED) $(3) +period_ns=$(SIM_PERIOD) ) > $(4) 2>&1; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')
endef

# $(call eco_expect_failure,log,what): the run must end failed, with the expected lines only
define eco_expect_failure
	@if [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]; then echo "$(2): the new test passed ($(1)), so it shows nothing"; exit 1; fi
	@grep -Eq "^ERROR .*$(ECO_EXPECTED)$$" $(1) || { echo "$(2): no expected failure in $(1)"; tail -n 5 $(1); exit 1; }
	@if grep "^ERROR" $(1) | grep -Evq "$(ECO_EXPECTED)$$"; then \
	  echo "$(2): other failures in $(1)"; grep "^ERROR" $(1) | grep -Ev "$(ECO_EXPECTED)$$"; exit 1; fi
	@grep "^ERROR" $(1); tail -n 1 $(1)
	@echo "$(2): the new test fails, as it must"
endef

eco-source:
	$(call eco_copy,$(ECO_SRC))

# The patched bench with the RTL and its file lists as they are in the repository
eco-frozen-source:
	$(call eco_copy,$(ECO_FROZEN))
	rm -rf $(ECO_FROZEN)/rtl $(ECO_FROZEN)/designs && cp -r $(ECO_FROZEN_RTL) $(ECO_FROZEN)/rtl && cp -r designs $(ECO_FROZEN)/designs
	cd $(ECO_FROZEN) && python3 -c 'import json, sys; d = json.load(open("designs/dir_top.json")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in b["inc"]] + d["files"] + b["files"]))' > dir_tb.f

# The new test, then every run of the design's list, on the patched copy
eco-sim: eco-source
	@status=0; { echo "+test=$(ECO_TEST)"; cat $(ECO_SRC)/runs.txt; } > $(ECO_SRC)/logs/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(ECO_SRC)/logs/$$name.log; \
	  $(call eco_run,$(ECO_SRC),-v $(SIM_CELLS) -f dir_tb.f,$$args,$(abspath $(ECO_SRC))/logs/$$name.log); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$name ($$seconds s)"; \
	  else echo "FAIL $$name ($$log)"; status=1; fi; \
	done < $(ECO_SRC)/logs/runs.txt; exit $$status

# The new test on the frozen RTL must fail
eco-frozen: eco-frozen-source
	@$(call eco_run,$(ECO_FROZEN),-v $(SIM_CELLS) -f dir_tb.f,+test=$(ECO_TEST),$(abspath $(ECO_FROZEN))/logs/rtl.log); \
	  echo "frozen RTL, +test=$(ECO_TEST): $$seconds s"
	$(call eco_expect_failure,$(ECO_FROZEN)/logs/rtl.log,frozen RTL)

# The same on the routed netlists of both levels, with the kit's cell models in every
# threshold flavour
$(ECO_BUILD)/cells.stamp:
	@mkdir -p $(ECO_BUILD)/cells
	@for file in $(foreach group,$(ECO_CELL_GROUPS),$(wildcard $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
	    $(SIM_PLATFORM)/verilog/stdcell/empty.v; do \
	  base=$$(basename $$file .v); \
	  for flavour in L R SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(ECO_BUILD)/cells/$${base}_$$flavour.v; done; done
	@touch $@

eco-frozen-netlist: eco-frozen-source $(ECO_BUILD)/cells.stamp $(ECO_TOP_NETLIST) $(ECO_BANK_NETLIST)
	printf '%s\n' +incdir+tb $(abspath $(ECO_TOP_NETLIST) $(ECO_BANK_NETLIST)) sim/fakeram7_64x28.sv sim/fakeram_256x64.sv \
	  sim/fakeram7_64x256.sv model/dir_ref_pkg.sv tb/dir_tb.sv > $(ECO_FROZEN)/netlist.f
	@md5sum $(ECO_TOP_NETLIST) $(ECO_BANK_NETLIST)
	@$(call eco_run,$(ECO_FROZEN),$(addprefix -v ,$(abspath $(wildcard $(ECO_BUILD)/cells/*.v))) -f netlist.f,+test=$(ECO_TEST),$(abspath $(ECO_FROZEN))/logs/netlist.log); \
	  echo "frozen netlists, +test=$(ECO_TEST): $$seconds s"
	$(call eco_expect_failure,$(ECO_FROZEN)/logs/netlist.log,frozen netlists)

# Random collide runs over many seeds, on the patched copy and on the frozen RTL. Every
# seed must pass, and the failing ones are listed with their first error. On the frozen
# RTL some seeds fail with a clean line written back.
ECO_SEEDS ?= $(shell seq 4 400)

define eco_seeds
	@failed=0; for seed in $(ECO_SEEDS); do \
	  log=$(1)/logs/collide_$$seed.log; \
	  $(call eco_run,$(1),-v $(SIM_CELLS) -f dir_tb.f,+test=collide +seed=$$seed,$(abspath $(1))/logs/collide_$$seed.log); \
	  if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "seed $$seed: $$(grep -m 1 '^ERROR' $$log || tail -n 1 $$log)"; fi; \
	done; \
	echo "$(1): $$failed of $(words $(ECO_SEEDS)) collide seeds fail"; [ $$failed = 0 ]
endef

eco-seeds: eco-source
	$(call eco_seeds,$(ECO_SRC))

eco-seeds-frozen: eco-frozen-source
	$(call eco_seeds,$(ECO_FROZEN))

# Synthesis of the patched bank with the bank's script and settings
eco-synth: eco-source
	@mkdir -p $(ECO_BUILD)/synth
	@echo "gatesyn dir_bank (patched) > $(ECO_BUILD)/synth/synth.log"
	@start=$$(date +%s); \
	  $(GATESYN) tools/synth.tcl top=dir_bank out=$(ECO_BUILD)/synth sdc=$(BANK_SDC) vt='$(BANK_VT)' threads=$(ECO_THREADS) \
	    platform=$(BANK_PLATFORM) -- $(ECO_BANK_FILES) > $(ECO_BUILD)/synth/synth.log 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/synth/synth.log; \
	  grep -E 'FLOW-04[0-2]|ERROR' $(ECO_BUILD)/synth/synth.log; exit $$status
	@cat $(ECO_BUILD)/synth/synth_counts.txt

# Layout ECO of the late change on the frozen, routed bank
# laypnr runs flow/bank/eco.tcl on a copy of the frozen database. The bank's own rules are
# never asked to rebuild that database, because it is what was signed off. Every stage
# keeps a stamp with a hash of its inputs, as in flow_bank.mk.

BANK_ECO_BUILD ?= build/bank_eco
BANK_ECO_START ?= build/bank
BANK_ECO_FROZEN := $(BANK_ECO_BUILD)/frozen
BANK_ECO_FINAL := $(BANK_ECO_BUILD)/final
BANK_ECO_VIEWS := $(BANK_ECO_BUILD)/views
BANK_ECO_REPORTS := $(BANK_ECO_BUILD)/reports
BANK_ECO_LOGS := $(BANK_ECO_BUILD)/logs
BANK_ECO_SYNTH := $(BANK_ECO_BUILD)/synth
BANK_ECO_EQUIV := $(BANK_ECO_BUILD)/equiv
BANK_ECO_SIM := $(BANK_ECO_BUILD)/sim

bank_eco_env = PLATFORM_DIR=$(BANK_PLATFORM) FLOW_DIR=flow/bank SDC_FILE=$(BANK_SDC) BANK_VT='$(BANK_VT)'

# $(call bank_eco_stamp,files,settings): rewritten only when the hash changes, and a
# missing file stops it
define bank_eco_stamp
	@mkdir -p $(@D)
	@hashes=$$(sha256sum $(1)) || exit 1; \
	  { echo "$$hashes" | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call bank_eco_laypnr,script,log,settings): one layout session, timed
define bank_eco_laypnr
	@mkdir -p $(BANK_ECO_LOGS)
	@echo "laypnr $(1) $(3) > $(2)"
	@start=$$(date +%s); \
	  $(bank_eco_env) $(3) $(LAYPNR) -threads $(ECO_THREADS) -no_init -exit $(1) > $(2) 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(2); \
	  tail -n 3 $(2); exit $$status
endef

.PHONY: bank-eco bank-eco-views bank-eco-timing bank-eco-changes bank-eco-synth bank-eco-equiv bank-eco-equiv-frozen
.PHONY: bank-eco-netlist bank-eco-all bank-eco-force

bank-eco: $(BANK_ECO_FINAL)/dir_bank.odb $(BANK_ECO_FINAL)/dir_bank.gds
bank-eco-synth: $(BANK_ECO_SYNTH)/dir_bank.v
bank-eco-all: bank-eco bank-eco-views bank-eco-timing bank-eco-changes bank-eco-equiv bank-eco-equiv-frozen bank-eco-netlist

# Frozen database, abstract and netlist
$(BANK_ECO_BUILD)/frozen.stamp: bank-eco-force
	$(call bank_eco_stamp,$(addprefix $(BANK_ECO_START)/,final/dir_bank.odb final/dir_bank.def final/dir_bank.v views/dir_bank.lef),)

$(BANK_ECO_FROZEN)/final/dir_bank.odb: $(BANK_ECO_BUILD)/frozen.stamp
	@mkdir -p $(BANK_ECO_FROZEN)/final $(BANK_ECO_FROZEN)/views
	cp $(addprefix $(BANK_ECO_START)/final/dir_bank.,odb def v) $(BANK_ECO_FROZEN)/final/
	cp $(BANK_ECO_START)/views/dir_bank.lef $(BANK_ECO_FROZEN)/views/

# The skip's logic alone, synthesized with the bank's script from the patched copy, and
# turned into the list of cells that the ECO adds
BANK_ECO_PATCH := $(BANK_ECO_BUILD)/patch
ECO_PATCH_SOURCES = $(ECO_SRC)/rtl/bank_pkg.sv $(ECO_SRC)/rtl/bank_wait_ways.sv flow/bank/eco_patch.sv

$(BANK_ECO_BUILD)/patch.stamp: eco-source bank-eco-force
	$(call bank_eco_stamp,$(ECO_PATCH_SOURCES) flow/bank/eco_patch.sdc tools/synth.tcl,$(BANK_VT) $(BANK_PLATFORM) $(shell $(GATESYN) --version))

$(BANK_ECO_PATCH)/patch.tcl: $(BANK_ECO_BUILD)/patch.stamp flow/bank/eco_patch.py
	@mkdir -p $(BANK_ECO_PATCH)
	@echo "gatesyn dir_bank_eco_patch > $(BANK_ECO_PATCH)/synth.log"
	@$(GATESYN) tools/synth.tcl top=dir_bank_eco_patch out=$(BANK_ECO_PATCH) sdc=flow/bank/eco_patch.sdc vt='$(BANK_VT)' \
	  threads=$(ECO_THREADS) platform=$(BANK_PLATFORM) -- $(ECO_PATCH_SOURCES) > $(BANK_ECO_PATCH)/synth.log 2>&1 || \
	  { tail -n 20 $(BANK_ECO_PATCH)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(BANK_ECO_PATCH)/synth.log
	python3 flow/bank/eco_patch.py $(BANK_ECO_PATCH)/dir_bank_eco_patch.v $@

# ECO, routing and supply check
$(BANK_ECO_BUILD)/eco.stamp: $(BANK_ECO_FROZEN)/final/dir_bank.odb $(BANK_ECO_PATCH)/patch.tcl bank-eco-force
	$(call bank_eco_stamp,$< $(BANK_ECO_PATCH)/patch.tcl $(BANK_SDC) flow/bank/eco.tcl flow/bank/libraries.tcl,$(BANK_VT) $(shell $(LAYPNR) -version))

$(BANK_ECO_FINAL)/dir_bank.odb: $(BANK_ECO_BUILD)/eco.stamp
	$(call bank_eco_laypnr,flow/bank/eco.tcl,$(BANK_ECO_LOGS)/6_eco.log,FROZEN_DB=$(BANK_ECO_FROZEN)/final/dir_bank.odb \
	  PATCH_TCL=$(BANK_ECO_PATCH)/patch.tcl RESULTS_DIR=$(BANK_ECO_BUILD) REPORTS_DIR=$(BANK_ECO_REPORTS))
	@cat $(BANK_ECO_REPORTS)/6_eco.txt

$(BANK_ECO_FINAL)/dir_bank.def $(BANK_ECO_FINAL)/dir_bank.v: $(BANK_ECO_FINAL)/dir_bank.odb
	@test -f $@

$(BANK_ECO_FINAL)/dir_bank.gds: $(BANK_ECO_FINAL)/dir_bank.odb flow/bank/gds.py
	@echo "klayout gds.py > $(BANK_ECO_LOGS)/6_gds.log"
	@klayout -zz -rd def_file=$(BANK_ECO_FINAL)/dir_bank.def -rd out=$@ -rd platform=$(BANK_PLATFORM) \
	  -r flow/bank/gds.py > $(BANK_ECO_LOGS)/6_gds.log 2>&1; status=$$?; tail -n 1 $(BANK_ECO_LOGS)/6_gds.log; exit $$status

# Views, one corner a session. The top places the bank by its abstract, which the ECO
# must leave exactly as it was.
$(BANK_ECO_BUILD)/views.stamp: $(BANK_ECO_FINAL)/dir_bank.odb bank-eco-force
	$(call bank_eco_stamp,$< $(BANK_SDC) flow/bank/libraries.tcl flow/bank/views.tcl,$(BANK_VT))

$(BANK_ECO_VIEWS)/dir_bank_%.lib: $(BANK_ECO_BUILD)/views.stamp
	@mkdir -p $(BANK_ECO_VIEWS)
	$(call bank_eco_laypnr,flow/bank/views.tcl,$(BANK_ECO_LOGS)/7_views_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) \
	  RESULTS_DIR=$(BANK_ECO_BUILD) VIEWS_DIR=$(BANK_ECO_VIEWS) VIEW_SOURCE=final/dir_bank)

bank-eco-views: $(foreach corner,ss tt ff,$(BANK_ECO_VIEWS)/dir_bank_$(corner).lib) $(BANK_ECO_FROZEN)/final/dir_bank.odb
	@cmp $(BANK_ECO_VIEWS)/dir_bank.lef $(BANK_ECO_FROZEN)/views/dir_bank.lef || \
	  { echo "the ECO changed the bank's abstract"; exit 1; }
	@echo "abstract unchanged: $(BANK_ECO_VIEWS)/dir_bank.lef equals the frozen one"

# Routed timing at SS and FF by the bank's own report, on the frozen copy and on the ECO
$(BANK_ECO_REPORTS)/6_route_timing_%.txt: $(BANK_ECO_FINAL)/dir_bank.odb flow/bank/report.tcl
	$(call bank_eco_laypnr,flow/bank/report.tcl,$(BANK_ECO_LOGS)/6_route_timing_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) \
	  SIGNOFF_MODE=func RESULTS_DIR=$(BANK_ECO_BUILD) REPORTS_DIR=$(BANK_ECO_REPORTS))

$(BANK_ECO_FROZEN)/reports/6_route_timing_%.txt: $(BANK_ECO_FROZEN)/final/dir_bank.odb flow/bank/report.tcl
	@mkdir -p $(@D)
	$(call bank_eco_laypnr,flow/bank/report.tcl,$(BANK_ECO_LOGS)/frozen_route_timing_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) \
	  SIGNOFF_MODE=func RESULTS_DIR=$(BANK_ECO_FROZEN) REPORTS_DIR=$(BANK_ECO_FROZEN)/reports)

bank-eco-timing: $(foreach corner,ss ff,$(BANK_ECO_REPORTS)/6_route_timing_$(corner).txt $(BANK_ECO_FROZEN)/reports/6_route_timing_$(corner).txt)
	@printf '%-7s%-22s%10s%10s\n' corner figure frozen ECO
	@for corner in ss ff; do for figure in setup_worst_slack_ps setup_tns_ps hold_worst_slack_ps hold_tns_ps; do \
	  printf '%-7s%-22s%10s%10s\n' $$corner $$figure \
	    $$(awk -v figure=$$figure '$$1 == figure { print $$2 }' $(BANK_ECO_FROZEN)/reports/6_route_timing_$$corner.txt) \
	    $$(awk -v figure=$$figure '$$1 == figure { print $$2 }' $(BANK_ECO_REPORTS)/6_route_timing_$$corner.txt); \
	done; done

# Changed instances under the limit, and at least one. A copy of the ECO's DEF with one
# component in 25 moved by a site must fail, and so must the frozen DEF in the ECO's place.
bank-eco-changes: $(BANK_ECO_FINAL)/dir_bank.odb $(BANK_ECO_FROZEN)/final/dir_bank.odb
	@python3 tests/eco_changes.py $(BANK_ECO_FROZEN)/final/dir_bank.def $(BANK_ECO_FINAL)/dir_bank.def \
	  > $(BANK_ECO_REPORTS)/6_eco_changes.txt; status=$$?; cat $(BANK_ECO_REPORTS)/6_eco_changes.txt; exit $$status
	@mkdir -p $(BANK_ECO_BUILD)/bad_input
	@awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	  inside && / PLACED \( / && ++count % 25 == 0 { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; break } } \
	  { print }' $(BANK_ECO_FINAL)/dir_bank.def > $(BANK_ECO_BUILD)/bad_input/moved.def
	@if python3 tests/eco_changes.py $(BANK_ECO_FROZEN)/final/dir_bank.def $(BANK_ECO_BUILD)/bad_input/moved.def \
	    > $(BANK_ECO_BUILD)/bad_input/moved.log; then echo "the count passed a DEF with many cells moved"; exit 1; fi
	@grep "^FAIL" $(BANK_ECO_BUILD)/bad_input/moved.log
	@echo "the count fails on a DEF with one component in 25 moved, as it must"
	@if python3 tests/eco_changes.py $(BANK_ECO_FROZEN)/final/dir_bank.def $(BANK_ECO_FROZEN)/final/dir_bank.def \
	    > $(BANK_ECO_BUILD)/bad_input/unchanged.log; then echo "the count passed the frozen DEF as its own ECO"; exit 1; fi
	@grep "^FAIL" $(BANK_ECO_BUILD)/bad_input/unchanged.log
	@echo "the count fails on the frozen DEF given as the ECO, as it must"

# Equivalence with the patched RTL
# The patched bank is synthesized with the bank's script and settings, as eco-synth does,
# with its inner stages written out as hints for eqcheck. Its netlist is also the
# sign-off's synthesized netlist. The job, the reference and the scan outputs follow
# equiv.mk.
$(BANK_ECO_BUILD)/synth.stamp: eco-source bank-eco-force
	$(call bank_eco_stamp,$(ECO_BANK_FILES) tools/synth.tcl tools/synth_stages.tcl $(BANK_SDC),$(BANK_VT) $(BANK_PLATFORM) $(shell $(GATESYN) --version))

$(BANK_ECO_SYNTH)/dir_bank.v: $(BANK_ECO_BUILD)/synth.stamp
	@mkdir -p $(BANK_ECO_SYNTH)
	@echo "gatesyn dir_bank (patched, with stages) > $(BANK_ECO_SYNTH)/synth.log"
	@start=$$(date +%s); \
	  $(GATESYN) tools/synth_stages.tcl $(BANK_ECO_EQUIV)/inputs/stages tools/synth.tcl top=dir_bank out=$(BANK_ECO_SYNTH) \
	    sdc=$(BANK_SDC) vt='$(BANK_VT)' threads=$(ECO_THREADS) platform=$(BANK_PLATFORM) \
	    -- $(ECO_BANK_FILES) > $(BANK_ECO_SYNTH)/synth.log 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(BANK_ECO_SYNTH)/synth.log; \
	  grep -E 'FLOW-04[0-2]|ERROR' $(BANK_ECO_SYNTH)/synth.log; exit $$status
	@test -f $(BANK_ECO_EQUIV)/inputs/stages/hints.lec || { echo "synthesis wrote no stages"; exit 1; }

$(BANK_ECO_EQUIV)/inputs/reference.v: $(BANK_ECO_SYNTH)/dir_bank.v
	@echo "gatesyn ref dir_bank (patched) > $(BANK_ECO_EQUIV)/reference.log"
	@$(GATESYN) ref --top dir_bank --threads $(ECO_THREADS) \
	  $(addprefix -G ,$(shell sed -n 's/^parameters //p' $(BANK_ECO_SYNTH)/synth_counts.txt)) \
	  $(addprefix --lib ,$(equiv_liberty)) --remove-port scan_out \
	  --findings $(BANK_ECO_EQUIV)/reference_findings.txt -o $@ $(ECO_BANK_FILES) \
	  > $(BANK_ECO_EQUIV)/reference.log 2>&1 || { tail -n 20 $(BANK_ECO_EQUIV)/reference.log; rm -f $@; exit 1; }
	@if grep -E '^(undriven|z) ' $(BANK_ECO_EQUIV)/reference_findings.txt; then \
	  echo "the patched RTL has undriven or three-state nets"; rm -f $@; exit 1; fi

$(BANK_ECO_EQUIV)/eco.v: $(BANK_ECO_FINAL)/dir_bank.odb
$(BANK_ECO_EQUIV)/frozen.v: $(BANK_ECO_FROZEN)/final/dir_bank.odb
$(BANK_ECO_EQUIV)/eco.v $(BANK_ECO_EQUIV)/frozen.v: flow/bank/netlist.tcl
	@mkdir -p $(@D)
	@echo "laypnr flow/bank/netlist.tcl $(filter %.odb,$^) > $(@:.v=_netlist.log)"
	@DB_FILE=$(filter %.odb,$^) NETLIST_FILE=$@ $(LAYPNR) -threads $(ECO_THREADS) -no_init -exit flow/bank/netlist.tcl \
	  > $(@:.v=_netlist.log) 2>&1 || { tail -n 20 $(@:.v=_netlist.log); rm -f $@; exit 1; }

$(BANK_ECO_EQUIV)/inputs/%.v: $(BANK_ECO_EQUIV)/%.v
	@mkdir -p $(@D)
	@sed -E -e '/^ *scan_out,$$/d' -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' $< > $@
	@if grep -qE '^ *(output .*scan_out;|scan_out\))' $@; then \
	  echo "scan_out is still a port of $@"; rm -f $@; exit 1; fi

# $(call bank_eco_equiv,name): job and run in the real folder, leaving the exit code in status
define bank_eco_equiv
sed -e "s|@NETLIST@|$(1).v|" -e "s|@NAME@|$(1)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  -e "s|@THREADS@|$(ECO_THREADS)|" -e "s|@CLOCKS@|$(call equiv_quoted,$(equiv_clocks))|" \
  -e "s|@LIBERTY@|$(call equiv_quoted,$(equiv_liberty))|" tools/equiv_bank.yaml > $(BANK_ECO_EQUIV)/$(1).yaml; \
cd $$(realpath $(BANK_ECO_EQUIV)) || exit 1; start=$$(date +%s); \
timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -o 'Verdict: .*' $(1).out | tail -n 1 | cut -c1-160); \
echo "eqcheck --config $(1).yaml: exit $$status in $$seconds s, $${verdict:-no verdict}" | tee $(1).result
endef

bank-eco-equiv: $(BANK_ECO_EQUIV)/inputs/reference.v $(BANK_ECO_EQUIV)/inputs/eco.v
	$(if $(equiv_clocks),,$(error no create_clock on a port in $(BANK_SDC)))
	@$(call bank_eco_equiv,eco); \
	  if [ $$status != 0 ]; then echo "EQUIVALENCE FAIL, see $(BANK_ECO_EQUIV)/eco.out"; exit 1; fi; \
	  echo "EQUIVALENCE PASS: the ECO'd bank equals the patched RTL"

# The same job must not pass on the frozen netlist. The difference lies in dirty bits
# that reach the ports only many cycles later, so eqcheck finds no relation between the
# registers within its budget and ends with no answer (2) rather than a trace (1). Both
# count as not equal here, while 3 to 5 mean that the job did not run.
bank-eco-equiv-frozen: $(BANK_ECO_EQUIV)/inputs/reference.v $(BANK_ECO_EQUIV)/inputs/frozen.v
	@$(call bank_eco_equiv,frozen); \
	  if [ $$status = 1 ] || [ $$status = 2 ]; then echo "the frozen bank is not proved equal to the patched RTL, as it must not be"; \
	  else echo "eqcheck gave $$status on the frozen bank against the patched RTL"; exit 1; fi

# The new test, then every run of the design's list, on the routed top's netlist with the
# ECO'd bank netlist in each bank
bank-eco-netlist: eco-source $(ECO_BUILD)/cells.stamp $(BANK_ECO_FINAL)/dir_bank.odb
	@mkdir -p $(BANK_ECO_SIM)
	printf '%s\n' +incdir+tb $(abspath $(ECO_TOP_NETLIST) $(BANK_ECO_FINAL)/dir_bank.v) sim/fakeram7_64x28.sv \
	  sim/fakeram_256x64.sv sim/fakeram7_64x256.sv model/dir_ref_pkg.sv tb/dir_tb.sv > $(ECO_SRC)/eco_netlist.f
	@md5sum $(ECO_TOP_NETLIST) $(BANK_ECO_FINAL)/dir_bank.v
	@status=0; { echo "+test=$(ECO_TEST)"; cat $(ECO_SRC)/runs.txt; } > $(BANK_ECO_SIM)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(BANK_ECO_SIM)/$$name.log; \
	  $(call eco_run,$(ECO_SRC),$(addprefix -v ,$(abspath $(wildcard $(ECO_BUILD)/cells/*.v))) -f eco_netlist.f,$$args,$(abspath $(BANK_ECO_SIM))/$$name.log); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$name ($$seconds s)"; \
	  else echo "FAIL $$name ($$log)"; status=1; fi; \
	done < $(BANK_ECO_SIM)/runs.txt; exit $$status

bank-eco-force:

# Listed miss: an update answered with status 2 for an uncorrectable tag in another way
# marks its own way dirty, so its line is later written back unchanged. The frozen RTL
# and release 1.2's (the late change) have it, and release 1.3's fix mends it. While
# signoff/pending lists it under status_dirty for the two older levels, the target
# reports the miss and passes if the test fails as listed on both of them and passes on
# the release 1.3 copy. It fails if an older copy passes (the row must then change), if
# any copy fails in another way, or if the row is missing.
STATUS_DIRTY_TEST ?= status_dirty
STATUS_DIRTY_EXPECTED ?= (status 2 update, bank [0-3]: line [0-9a-f]+ written 1 times to memory, expected 0|victim write of line [0-9a-f]+, which had no update since it was filled: a clean line was written back)

.PHONY: status-dirty
status-dirty: eco-source eco-frozen-source eco2-source
	@status=0; for copy in $(ECO_SRC) $(ECO_FROZEN); do \
	  log=$$(cd $$copy && pwd)/logs/$(STATUS_DIRTY_TEST).log; \
	  $(call eco_run,$$copy,-v $(SIM_CELLS) -f dir_tb.f,+test=$(STATUS_DIRTY_TEST),$$log); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "$$copy: +test=$(STATUS_DIRTY_TEST) passes, so the miss is mended at this level: change its row in signoff/pending"; status=1; \
	  elif ! grep -Eq "^ERROR .*$(STATUS_DIRTY_EXPECTED)$$" $$log || grep "^ERROR" $$log | grep -Evq "$(STATUS_DIRTY_EXPECTED)$$"; then \
	    echo "$$copy: +test=$(STATUS_DIRTY_TEST) fails otherwise than listed ($$log)"; grep "^ERROR" $$log | head -5; status=1; \
	  else \
	    echo "$$copy: +test=$(STATUS_DIRTY_TEST) fails as listed ($$seconds s):"; grep "^ERROR" $$log | head -3; fi; \
	done; \
	log=$$(cd $(ECO2_SRC) && pwd)/logs/$(STATUS_DIRTY_TEST).log; \
	$(call eco_run,$(ECO2_SRC),-v $(SIM_CELLS) -f dir_tb.f,+test=$(STATUS_DIRTY_TEST),$$log); \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "$(ECO2_SRC): +test=$(STATUS_DIRTY_TEST) passes with the fix ($$seconds s)"; \
	else \
	  echo "$(ECO2_SRC): +test=$(STATUS_DIRTY_TEST) fails with the fix ($$log)"; grep "^ERROR" $$log | head -5; tail -n 1 $$log; status=1; fi; \
	if ! grep -q '^status_dirty ' signoff/pending; then echo "signoff/pending has no row status_dirty"; status=1; fi; \
	if [ $$status = 0 ]; then echo "LISTED MISS status_dirty in the frozen RTL and release 1.2, mended in release 1.3: see signoff/pending"; fi; exit $$status
