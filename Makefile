# Etesian-DIR: build, test and sign-off targets
#
# The tool-specific rules live in tools/*.mk; this file only names the steps.

SHELL := /bin/bash
# A Python with the layout database module, for the wells check
PYTHON_EXE ?= python3

.PHONY: all views test ci model sim signoff signoff-bank signoff-top clean

all: views

include $(wildcard tools/*.mk)
-include model/model.mk

# Hand-off views of both levels, with the late change applied (tools/views.mk)
views: handoff

# A configuration's first full run writes its figures to runs/signoff.csv; every later
# run is held to them by the sign-off's record check.
record_if_new = $$(grep -q '^$(1),' runs/signoff.csv || echo --record)

# Every level from a clean checkout to GDS, the late change included, then the full
# sign-off of each, one at a time (a bank's run must pass before a top's can count it),
# and the project's own scripts, the proofs of the bank's surviving mutants included. A failing step does not stop the ones after it; the
# target fails at the end.
signoff: bank-all top-all
	@status=0; \
	  signoff run signoff/dir_bank.toml $(call record_if_new,dir_bank) || status=1; \
	  $(MAKE) -k reset-check gate-idle scan-shift ring-phase check-outline mutant-proofs mutant-proofs-selftest || status=1; \
	  python3 flow/top/power_sources.py $(TOP_BUILD)/2_3_pdn.def signoff/dir_top.toml --check || status=1; \
	  signoff run signoff/dir_top.toml $(call record_if_new,dir_top) || status=1; \
	  python3 tests/targets.py $(BANK_BUILD)/final/dir_bank.def $(TOP_BUILD)/final/dir_top.def || status=1; \
	  $(PYTHON_EXE) tests/check_wells.py $(TOP_BUILD)/final/dir_top.gds || status=1; \
	  $(MAKE) -k scan-shift-top top-ir flat-timing idle-power || status=1; \
	  $(MAKE) -k eco-frozen eco-frozen-netlist eco-sim status-dirty bank-eco-all || status=1; \
	  $(MAKE) eco-source && signoff run signoff/dir_bank_eco.toml $(call record_if_new,dir_bank-eco) || status=1; \
	  $(MAKE) top-eco-all || status=1; \
	  python3 flow/top/power_sources.py $(TOP_ECO_BUILD)/2_3_pdn.def signoff/dir_top_eco.toml --check || status=1; \
	  signoff run signoff/dir_top_eco.toml $(call record_if_new,dir_top-eco) || status=1; \
	  python3 tests/targets.py $(BANK_ECO_BUILD)/final/dir_bank.def $(TOP_ECO_BUILD)/final/dir_top.def || status=1; \
	  $(PYTHON_EXE) tests/check_wells.py $(TOP_ECO_BUILD)/final/dir_top.gds || status=1; \
	  $(MAKE) -k scan-shift-top-eco top-eco-ir flat-timing-eco idle-power-eco handoff || status=1; \
	  if [ $$status -ne 0 ]; then echo "make signoff: some steps failed, see above"; fi; exit $$status

signoff-bank: bank-all reset-check scan-shift
	signoff run signoff/dir_bank.toml

signoff-top: top-all
	python3 flow/top/power_sources.py $(TOP_BUILD)/2_3_pdn.def signoff/dir_top.toml --check
	signoff run signoff/dir_top.toml
	python3 tests/targets.py $(BANK_BUILD)/final/dir_bank.def $(TOP_BUILD)/final/dir_top.def
	$(PYTHON_EXE) tests/check_wells.py $(TOP_BUILD)/final/dir_top.gds
	$(MAKE) scan-shift-top top-ir flat-timing idle-power

# The test command that CI runs
test ci:
	.ci/run

clean:
	rm -rf build/bank build/top build/sim build/ci build/signoff build/bank_eco build/top_eco build/eco_late build/handoff
