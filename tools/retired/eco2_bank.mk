# Status-2 dirty-marking fix and scan of the late change's registers, laid by laypnr into the
# ECO'd bank of release 1.2 (flow/bank/eco2.tcl) with gatesyn's netlist of the decision
# stage's mark (flow/bank/eco2_patch.sv), and gatesyn's netlist of the patched sources as
# the reference that eqcheck proves it against. Sources and their copy come
# from eco2.mk; every stage keeps a stamp with a hash of its inputs, as in eco.mk.

BANK_ECO2_BUILD ?= build/bank_eco2
BANK_ECO2_START ?= build/bank_eco
BANK_ECO2_BASE ?= $(BANK_ECO2_START)/frozen/final/dir_bank.def
BANK_ECO2_CORNERS ?= SS FF
BANK_ECO2_SHIFT_SDC ?= constraints/dir_bank_shift.sdc
BANK_ECO2_FROZEN := $(BANK_ECO2_BUILD)/frozen
BANK_ECO2_FINAL := $(BANK_ECO2_BUILD)/final
BANK_ECO2_REPORTS := $(BANK_ECO2_BUILD)/reports
BANK_ECO2_LOGS := $(BANK_ECO2_BUILD)/logs
BANK_ECO2_SYNTH := $(BANK_ECO2_BUILD)/synth
BANK_ECO2_EQUIV := $(BANK_ECO2_BUILD)/equiv

ifeq ($(abspath $(BANK_ECO2_BUILD)),$(abspath $(BANK_ECO2_START)))
$(error BANK_ECO2_BUILD is the start folder $(BANK_ECO2_START): the ECO would overwrite its own start)
endif

bank_eco2_env = PLATFORM_DIR=$(BANK_PLATFORM) FLOW_DIR=flow/bank SDC_FILE=$(BANK_SDC) BANK_VT='$(BANK_VT)'

# $(call bank_eco2_laypnr,script,log,settings): one layout session, timed
define bank_eco2_laypnr
	@mkdir -p $(BANK_ECO2_LOGS)
	@echo "laypnr $(1) $(3) > $(2)"
	@start=$$(date +%s); \
	  $(bank_eco2_env) $(3) $(LAYPNR) -threads $(ECO_THREADS) -no_init -exit $(1) > $(2) 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" >> $(2); \
	  tail -n 3 $(2); exit $$status
endef

.PHONY: bank-eco2 bank-eco2-timing bank-eco2-changes bank-eco2-synth bank-eco2-equiv bank-eco2-equiv-previous
.PHONY: bank-eco2-netlist-diff bank-eco2-all bank-eco2-force

bank-eco2: $(BANK_ECO2_FINAL)/dir_bank.odb $(BANK_ECO2_FINAL)/dir_bank.gds
bank-eco2-synth: $(BANK_ECO2_SYNTH)/dir_bank.v
bank-eco2-all: bank-eco2 bank-eco2-timing bank-eco2-changes bank-eco2-equiv bank-eco2-equiv-previous bank-eco2-netlist-diff

# Start: release 1.2's ECO'd database, abstract and netlist
$(BANK_ECO2_BUILD)/frozen.stamp: bank-eco2-force
	$(call bank_eco_stamp,$(addprefix $(BANK_ECO2_START)/,final/dir_bank.odb final/dir_bank.def final/dir_bank.v views/dir_bank.lef),)

$(BANK_ECO2_FROZEN)/final/dir_bank.odb: $(BANK_ECO2_BUILD)/frozen.stamp
	@mkdir -p $(BANK_ECO2_FROZEN)/final $(BANK_ECO2_FROZEN)/views
	cp $(addprefix $(BANK_ECO2_START)/final/dir_bank.,odb def v) $(BANK_ECO2_FROZEN)/final/
	cp $(BANK_ECO2_START)/views/dir_bank.lef $(BANK_ECO2_FROZEN)/views/

$(BANK_ECO2_FROZEN)/final/dir_bank.def: $(BANK_ECO2_FROZEN)/final/dir_bank.odb
	@test -f $@

# The decision stage's mark alone, synthesized with the bank's script from the patched
# copy, and turned into the list of cells that the ECO adds
BANK_ECO2_PATCH := $(BANK_ECO2_BUILD)/patch
ECO2_PATCH_SOURCES = $(ECO2_SRC)/rtl/bank_pkg.sv flow/bank/eco2_patch.sv

$(BANK_ECO2_BUILD)/patch.stamp: eco2-source bank-eco2-force
	$(call bank_eco_stamp,$(ECO2_PATCH_SOURCES) flow/bank/eco2_patch.sdc tools/synth.tcl,$(BANK_VT) $(BANK_PLATFORM) $(shell $(GATESYN) --version))

$(BANK_ECO2_PATCH)/patch.tcl: $(BANK_ECO2_BUILD)/patch.stamp flow/bank/eco_patch.py
	@mkdir -p $(BANK_ECO2_PATCH)
	@echo "gatesyn dir_bank_eco2_patch > $(BANK_ECO2_PATCH)/synth.log"
	@$(GATESYN) tools/synth.tcl top=dir_bank_eco2_patch out=$(BANK_ECO2_PATCH) sdc=flow/bank/eco2_patch.sdc vt='$(BANK_VT)' \
	  threads=$(ECO_THREADS) platform=$(BANK_PLATFORM) -- $(ECO2_PATCH_SOURCES) > $(BANK_ECO2_PATCH)/synth.log 2>&1 || \
	  { tail -n 20 $(BANK_ECO2_PATCH)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(BANK_ECO2_PATCH)/synth.log
	python3 flow/bank/eco_patch.py $(BANK_ECO2_PATCH)/dir_bank_eco2_patch.v $@

# ECO, routing and supply check
$(BANK_ECO2_BUILD)/eco.stamp: $(BANK_ECO2_FROZEN)/final/dir_bank.odb $(BANK_ECO2_PATCH)/patch.tcl bank-eco2-force
	$(call bank_eco_stamp,$< $(BANK_ECO2_PATCH)/patch.tcl $(BANK_SDC) flow/bank/eco2.tcl flow/bank/libraries.tcl,$(BANK_VT) $(BANK_ECO2_CORNERS) $(shell $(LAYPNR) -version))

$(BANK_ECO2_FINAL)/dir_bank.odb: $(BANK_ECO2_BUILD)/eco.stamp
	$(call bank_eco2_laypnr,flow/bank/eco2.tcl,$(BANK_ECO2_LOGS)/6_eco2.log,START_DB=$(BANK_ECO2_FROZEN)/final/dir_bank.odb \
	  PATCH_TCL=$(BANK_ECO2_PATCH)/patch.tcl CORNERS='$(BANK_ECO2_CORNERS)' RESULTS_DIR=$(BANK_ECO2_BUILD) REPORTS_DIR=$(BANK_ECO2_REPORTS))
	@cat $(BANK_ECO2_REPORTS)/6_eco2.txt

$(BANK_ECO2_FINAL)/dir_bank.def $(BANK_ECO2_FINAL)/dir_bank.v: $(BANK_ECO2_FINAL)/dir_bank.odb
	@test -f $@

$(BANK_ECO2_FINAL)/dir_bank.gds: $(BANK_ECO2_FINAL)/dir_bank.odb flow/bank/gds.py
	@echo "klayout gds.py > $(BANK_ECO2_LOGS)/6_gds.log"
	@klayout -zz -rd def_file=$(BANK_ECO2_FINAL)/dir_bank.def -rd out=$@ -rd platform=$(BANK_PLATFORM) \
	  -r flow/bank/gds.py > $(BANK_ECO2_LOGS)/6_gds.log 2>&1; status=$$?; tail -n 1 $(BANK_ECO2_LOGS)/6_gds.log; exit $$status

# Routed timing by the bank's own report, before and after: both corners in functional
# mode, and FF in shift mode for the hold of the chains
$(BANK_ECO2_REPORTS)/func/6_route_timing_%.txt: $(BANK_ECO2_FINAL)/dir_bank.odb flow/bank/report.tcl
	@mkdir -p $(@D)
	$(call bank_eco2_laypnr,flow/bank/report.tcl,$(BANK_ECO2_LOGS)/6_route_timing_func_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) \
	  SIGNOFF_MODE=func RESULTS_DIR=$(BANK_ECO2_BUILD) REPORTS_DIR=$(@D))

$(BANK_ECO2_REPORTS)/shift/6_route_timing_%.txt: $(BANK_ECO2_FINAL)/dir_bank.odb flow/bank/report.tcl $(BANK_ECO2_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call bank_eco2_laypnr,flow/bank/report.tcl,$(BANK_ECO2_LOGS)/6_route_timing_shift_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) \
	  SIGNOFF_MODE=shift SDC_FILE=$(BANK_ECO2_SHIFT_SDC) RESULTS_DIR=$(BANK_ECO2_BUILD) REPORTS_DIR=$(@D))

$(BANK_ECO2_FROZEN)/reports/func/6_route_timing_%.txt: $(BANK_ECO2_FROZEN)/final/dir_bank.odb flow/bank/report.tcl
	@mkdir -p $(@D)
	$(call bank_eco2_laypnr,flow/bank/report.tcl,$(BANK_ECO2_LOGS)/start_route_timing_func_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) \
	  SIGNOFF_MODE=func RESULTS_DIR=$(BANK_ECO2_FROZEN) REPORTS_DIR=$(@D))

$(BANK_ECO2_FROZEN)/reports/shift/6_route_timing_%.txt: $(BANK_ECO2_FROZEN)/final/dir_bank.odb flow/bank/report.tcl $(BANK_ECO2_SHIFT_SDC)
	@mkdir -p $(@D)
	$(call bank_eco2_laypnr,flow/bank/report.tcl,$(BANK_ECO2_LOGS)/start_route_timing_shift_$*.log,CORNER=$(shell echo $* | tr a-z A-Z) \
	  SIGNOFF_MODE=shift SDC_FILE=$(BANK_ECO2_SHIFT_SDC) RESULTS_DIR=$(BANK_ECO2_FROZEN) REPORTS_DIR=$(@D))

bank_eco2_timing_reports := $(foreach folder,$(BANK_ECO2_FROZEN)/reports $(BANK_ECO2_REPORTS), \
  $(folder)/func/6_route_timing_ss.txt $(folder)/func/6_route_timing_ff.txt $(folder)/shift/6_route_timing_ff.txt)

# A figure missing from a report stops the table
bank-eco2-timing: $(bank_eco2_timing_reports)
	@printf '%-7s%-7s%-22s%10s%10s\n' mode corner figure 'rel. 1.2' ECO2
	@for report in func/6_route_timing_ss func/6_route_timing_ff shift/6_route_timing_ff; do \
	  mode=$${report%%/*}; corner=$${report##*_}; \
	  figures=$$([ $$mode = shift ] && echo 'hold_worst_slack_ps hold_tns_ps' || \
	    echo 'setup_worst_slack_ps setup_tns_ps hold_worst_slack_ps hold_tns_ps'); \
	  for figure in $$figures; do \
	    before=$$(awk -v figure=$$figure '$$1 == figure { print $$2 }' $(BANK_ECO2_FROZEN)/reports/$$report.txt); \
	    after=$$(awk -v figure=$$figure '$$1 == figure { print $$2 }' $(BANK_ECO2_REPORTS)/$$report.txt); \
	    if [ -z "$$before" ] || [ -z "$$after" ]; then echo "no $$figure in $$report.txt"; exit 1; fi; \
	    printf '%-7s%-7s%-22s%10s%10s\n' $$mode $$corner $$figure $$before $$after; \
	  done; done

# Changed instances against release 1.2's bank under the limit, and at least one, with the
# total since the frozen bank beside them. The total is printed for information, with no
# limit, but still fails the target when its DEFs cannot be read. A copy of the ECO's DEF
# with one component in 25 moved by a site must fail, and so must the start DEF in the
# ECO's place.
bank-eco2-changes: $(BANK_ECO2_FINAL)/dir_bank.def $(BANK_ECO2_FROZEN)/final/dir_bank.def
	@mkdir -p $(BANK_ECO2_REPORTS)
	@python3 tests/eco_changes.py $(BANK_ECO2_FROZEN)/final/dir_bank.def $(BANK_ECO2_FINAL)/dir_bank.def \
	  > $(BANK_ECO2_REPORTS)/6_eco2_changes.txt; status=$$?; cat $(BANK_ECO2_REPORTS)/6_eco2_changes.txt; \
	  python3 tests/eco_changes.py --inform $(BANK_ECO2_BASE) $(BANK_ECO2_FINAL)/dir_bank.def \
	    > $(BANK_ECO2_REPORTS)/6_eco2_changes_total.txt || status=1; \
	  echo "since the frozen bank ($(BANK_ECO2_BASE)): $$(tail -n 1 $(BANK_ECO2_REPORTS)/6_eco2_changes_total.txt)"; exit $$status
	@mkdir -p $(BANK_ECO2_BUILD)/bad_input
	@awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	  inside && / PLACED \( / && ++count % 25 == 0 { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; break } } \
	  { print }' $(BANK_ECO2_FINAL)/dir_bank.def > $(BANK_ECO2_BUILD)/bad_input/moved.def
	@if python3 tests/eco_changes.py $(BANK_ECO2_FROZEN)/final/dir_bank.def $(BANK_ECO2_BUILD)/bad_input/moved.def \
	    > $(BANK_ECO2_BUILD)/bad_input/moved.log; then echo "the count passed a DEF with many cells moved"; exit 1; fi
	@grep "^FAIL" $(BANK_ECO2_BUILD)/bad_input/moved.log
	@echo "the count fails on a DEF with one component in 25 moved, as it must"
	@if python3 tests/eco_changes.py $(BANK_ECO2_FROZEN)/final/dir_bank.def $(BANK_ECO2_FROZEN)/final/dir_bank.def \
	    > $(BANK_ECO2_BUILD)/bad_input/unchanged.log; then echo "the count passed the start DEF as its own ECO"; exit 1; fi
	@grep "^FAIL" $(BANK_ECO2_BUILD)/bad_input/unchanged.log
	@echo "the count fails on the start DEF given as the ECO, as it must"

# Equivalence with the patched RTL
# The patched bank is synthesized with the bank's script and settings, with its inner
# stages as hints for eqcheck. Its netlist is also the sign-off's synthesized netlist.
$(BANK_ECO2_BUILD)/synth.stamp: eco2-source bank-eco2-force
	$(call bank_eco_stamp,$(ECO2_BANK_FILES) tools/synth.tcl tools/synth_stages.tcl $(BANK_SDC),$(BANK_VT) $(BANK_PLATFORM) $(shell $(GATESYN) --version))

$(BANK_ECO2_SYNTH)/dir_bank.v: $(BANK_ECO2_BUILD)/synth.stamp
	@mkdir -p $(BANK_ECO2_SYNTH)
	@echo "gatesyn dir_bank (both changes, with stages) > $(BANK_ECO2_SYNTH)/synth.log"
	@start=$$(date +%s); \
	  $(GATESYN) tools/synth_stages.tcl $(BANK_ECO2_EQUIV)/inputs/stages tools/synth.tcl top=dir_bank out=$(BANK_ECO2_SYNTH) \
	    sdc=$(BANK_SDC) vt='$(BANK_VT)' threads=$(ECO_THREADS) platform=$(BANK_PLATFORM) \
	    -- $(ECO2_BANK_FILES) > $(BANK_ECO2_SYNTH)/synth.log 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(BANK_ECO2_SYNTH)/synth.log; \
	  grep -E 'FLOW-04[0-2]|ERROR' $(BANK_ECO2_SYNTH)/synth.log; exit $$status
	@test -f $(BANK_ECO2_EQUIV)/inputs/stages/hints.lec || { echo "synthesis wrote no stages"; exit 1; }

$(BANK_ECO2_EQUIV)/inputs/reference.v: $(BANK_ECO2_SYNTH)/dir_bank.v
	@echo "gatesyn ref dir_bank (both changes) > $(BANK_ECO2_EQUIV)/reference.log"
	@$(GATESYN) ref --top dir_bank --threads $(ECO_THREADS) \
	  $(addprefix -G ,$(shell sed -n 's/^parameters //p' $(BANK_ECO2_SYNTH)/synth_counts.txt)) \
	  $(addprefix --lib ,$(equiv_liberty)) --remove-port scan_out \
	  --findings $(BANK_ECO2_EQUIV)/reference_findings.txt -o $@ $(ECO2_BANK_FILES) \
	  > $(BANK_ECO2_EQUIV)/reference.log 2>&1 || { tail -n 20 $(BANK_ECO2_EQUIV)/reference.log; rm -f $@; exit 1; }
	@if grep -E '^(undriven|z) ' $(BANK_ECO2_EQUIV)/reference_findings.txt; then \
	  echo "the patched RTL has undriven or three-state nets"; rm -f $@; exit 1; fi

$(BANK_ECO2_EQUIV)/eco.v: $(BANK_ECO2_FINAL)/dir_bank.odb
$(BANK_ECO2_EQUIV)/previous.v: $(BANK_ECO2_FROZEN)/final/dir_bank.odb
$(BANK_ECO2_EQUIV)/eco.v $(BANK_ECO2_EQUIV)/previous.v: flow/bank/netlist.tcl
	@mkdir -p $(@D)
	@echo "laypnr flow/bank/netlist.tcl $(filter %.odb,$^) > $(@:.v=_netlist.log)"
	@DB_FILE=$(filter %.odb,$^) NETLIST_FILE=$@ $(LAYPNR) -threads $(ECO_THREADS) -no_init -exit flow/bank/netlist.tcl \
	  > $(@:.v=_netlist.log) 2>&1 || { tail -n 20 $(@:.v=_netlist.log); rm -f $@; exit 1; }

$(BANK_ECO2_EQUIV)/inputs/%.v: $(BANK_ECO2_EQUIV)/%.v
	@mkdir -p $(@D)
	@sed -E -e '/^ *scan_out,$$/d' -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' $< > $@
	@if grep -qE '^ *(output .*scan_out;|scan_out\))' $@; then \
	  echo "scan_out is still a port of $@"; rm -f $@; exit 1; fi

# $(call bank_eco2_equiv,name): job and run in the real folder, leaving the exit code in status
define bank_eco2_equiv
sed -e "s|@NETLIST@|$(1).v|" -e "s|@NAME@|$(1)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  -e "s|@THREADS@|$(ECO_THREADS)|" -e "s|@CLOCKS@|$(call equiv_quoted,$(equiv_clocks))|" \
  -e "s|@LIBERTY@|$(call equiv_quoted,$(equiv_liberty))|" tools/equiv_bank.yaml > $(BANK_ECO2_EQUIV)/$(1).yaml; \
cd $$(realpath $(BANK_ECO2_EQUIV)) || exit 1; start=$$(date +%s); \
timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -o 'Verdict: .*' $(1).out | tail -n 1 | cut -c1-160); \
echo "eqcheck --config $(1).yaml: exit $$status in $$seconds s, $${verdict:-no verdict}" | tee $(1).result
endef

bank-eco2-equiv: $(BANK_ECO2_EQUIV)/inputs/reference.v $(BANK_ECO2_EQUIV)/inputs/eco.v
	$(if $(equiv_clocks),,$(error no create_clock on a port in $(BANK_SDC)))
	@$(call bank_eco2_equiv,eco); \
	  if [ $$status != 0 ]; then echo "EQUIVALENCE FAIL, see $(BANK_ECO2_EQUIV)/eco.out"; exit 1; fi; \
	  echo "EQUIVALENCE PASS: the bank after the second ECO equals the RTL with both changes"

# Release 1.2's bank marks dirty where the new RTL does not, so the same job must not pass
# on it: a trace (1) or no answer within the budget (2) count as not equal, while 3 to 5
# mean that the job did not run
bank-eco2-equiv-previous: $(BANK_ECO2_EQUIV)/inputs/reference.v $(BANK_ECO2_EQUIV)/inputs/previous.v
	@$(call bank_eco2_equiv,previous); \
	  if [ $$status = 1 ] || [ $$status = 2 ]; then echo "release 1.2's bank is not proved equal to the RTL with both changes, as it must not be"; \
	  else echo "eqcheck gave $$status on release 1.2's bank against the RTL with both changes"; exit 1; fi

# The replace-mode job above may end without an answer on release 1.2's bank. Compared
# register by register with the ECO's netlist, release 1.2's must differ, and each point
# that eqcheck lists (the first 16 it finds) must be the data of a dirty bit or of
# b2_line_dirty. The count of points that differ varies from run to run, so it is only
# reported. Release 1.2's netlist against itself must fail the same test.
# $(call bank_eco2_netlist_diff,golden,candidate,name): leaves the exit code in status
define bank_eco2_netlist_diff
cd $$(realpath $(BANK_ECO2_EQUIV)) || exit 1; start=$$(date +%s); \
timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQCHECK) inputs/$(1).v inputs/$(2).v --top dir_bank $(addprefix --lib ,$(equiv_liberty)) \
  --paired --const scan_en=0 $(addprefix --clock ,$(equiv_clocks)) --threads $(ECO_THREADS) --wall $(EQUIV_BUDGET) \
  --report $(3).json --log $(3).log > $(3).out 2>&1; status=$$?; \
points=$$(sed -n 's/.*points that differ, with registers paired by name or behaviour (\([0-9]*\)).*/\1/p' $(3).out | head -n 1); \
others=$$(sed -n 's/.*Found difference for PO: \([^ ]*\) .*/\1/p' $(3).log | grep -cvE '^(u_line_state\.dirty|b2_line_dirty)\[[0-9]+\]\$$_[A-Z_]+:data$$'); \
echo "eqcheck $(1).v $(2).v --paired: exit $$status in $$(( $$(date +%s) - start )) s, $${points:-no} points differ, $$others listed outside the dirty bits" | tee $(3).result; \
listed=$$(grep -c 'Found difference for PO: ' $(3).log); \
if [ $$status = 1 ] && [ $$listed -gt 0 ] && [ $$others = 0 ]; then status=0; else status=1; fi
endef

bank-eco2-netlist-diff: $(BANK_ECO2_EQUIV)/inputs/previous.v $(BANK_ECO2_EQUIV)/inputs/eco.v
	@$(call bank_eco2_netlist_diff,previous,eco,netlist_diff); \
	  if [ $$status != 0 ]; then echo "NETLIST DIFFERENCE FAIL, see $(BANK_ECO2_EQUIV)/netlist_diff.out"; exit 1; fi; \
	  echo "release 1.2's netlist differs from the ECO's, and every point listed is a dirty bit or b2_line_dirty"
	@$(call bank_eco2_netlist_diff,previous,previous,netlist_diff_same); \
	  if [ $$status = 0 ]; then echo "the test passed release 1.2's netlist against itself"; exit 1; fi; \
	  echo "the test fails on release 1.2's netlist against itself, as it must"

bank-eco2-force:
