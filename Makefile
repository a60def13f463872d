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

# Hand-off views of both levels (tools/views.mk)
views: handoff

# A configuration's first full run writes its figures to runs/signoff.csv; every later
# run is held to them by the sign-off's record check.
record_if_new = $$(grep -q '^$(1),' runs/signoff.csv || echo --record)

# Every level of both grades from a clean checkout to GDS, then the full sign-off of each
# level and the project's own scripts, the proofs of the bank's surviving mutants
# included. Three lanes run side by side under make -j3: the 800 MHz sign-off runs, a
# bank's ahead of its top's (a top's run reads its bank's); the 1 GHz grade's two
# sign-off runs likewise; and the builds and scripts, one at a time, the grade's builds
# early so that its lane starts soon. Each step writes its log and exit status to
# $(SIGNOFF_STEPS) and never stops the others; the target fails at the end if any step
# failed.
SIGNOFF_STEPS ?= build/signoff_steps
SIGNOFF_LANES := -j3
# Cores of each sign-off run, which shares the machine with the other two lanes
SIGNOFF_JOBS ?= 6
# Each step's own make runs its targets one after another. Without -j1 it would take a
# free job slot of the lanes and run them side by side, although some read what others
# build or share a source copy.
STEP_MAKE = $(MAKE) -j1

# $(call signoff_step,name,commands)
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS)
	@echo "$$(date +%H:%M:%S) $(1) started"
	@start=$$(date +%s); ( $(2) ) > $(SIGNOFF_STEPS)/$(1).log 2>&1; status=$$?; \
	  echo $$status > $(SIGNOFF_STEPS)/$(1).status; \
	  echo "$$(date +%H:%M:%S) $(1) exit $$status after $$(( ($$(date +%s) - start) / 60 )) min"; \
	  grep -h '^SIGNOFF ' $(SIGNOFF_STEPS)/$(1).log || true
endef

SIGNOFF_BUILD_STEPS := build-bank build-bank-1ghz build-top build-top-1ghz scripts-bank scripts-1ghz-bank \
  scripts-1ghz-top scripts-top handoff-set handoff-set-1ghz
SIGNOFF_RUN_STEPS := signoff-dir_bank signoff-dir_top signoff-dir_bank_1ghz signoff-dir_top_1ghz
.PHONY: signoff-steps $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_RUN_STEPS)

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@$(MAKE) --no-print-directory $(SIGNOFF_LANES) signoff-steps
	@status=0; for step in $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_RUN_STEPS); do \
	  code=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null || echo "not run"); \
	  printf '%-24s %s\n' $$step "$$code"; [ "$$code" = 0 ] || status=1; done; \
	  if [ $$status -ne 0 ]; then echo "make signoff: some steps failed, see $(SIGNOFF_STEPS)"; \
	    for step in $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_RUN_STEPS); do \
	      [ "$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null)" = 0 ] || tail -n 15 $(SIGNOFF_STEPS)/$$step.log; done; fi; \
	  exit $$status

signoff-steps: signoff-dir_top signoff-dir_top_1ghz handoff-set-1ghz

# Builds and scripts, in this order. The top scripts read the bank's power from its
# record, and the hand-off sets read the top's sign-off report, so they wait for those runs.
build-bank:
	$(call signoff_step,$@,$(STEP_MAKE) bank-all bank-rcx-views)

build-bank-1ghz: build-bank
	$(call signoff_step,$@,$(STEP_MAKE) bank-1ghz-all && $(STEP_MAKE) bank-1ghz-views)

build-top: build-bank-1ghz
	$(call signoff_step,$@,$(STEP_MAKE) top-all)

build-top-1ghz: build-top
	$(call signoff_step,$@,$(STEP_MAKE) -k g1-sim g1-seeds g1-mutants g1-queue-check g1-merge-compare top-1ghz-all)

scripts-bank: build-top-1ghz
	$(call signoff_step,$@,$(STEP_MAKE) -k source-sim source-previous reset-check gate-idle scan-shift ring-phase \
	  check-outline mutant-proofs mutant-proofs-selftest)

scripts-1ghz-bank: scripts-bank
	$(call signoff_step,$@,$(STEP_MAKE) scripts-bank-1ghz)

scripts-1ghz-top: scripts-1ghz-bank signoff-dir_bank_1ghz
	$(call signoff_step,$@,$(STEP_MAKE) scripts-top-1ghz)

scripts-top: scripts-1ghz-top signoff-dir_bank
	$(call signoff_step,$@,status=0; \
	  python3 tests/targets.py $(BANK_BUILD)/final/dir_bank.def $(TOP_BUILD)/final/dir_top.def || status=1; \
	  $(PYTHON_EXE) tests/check_wells.py $(TOP_BUILD)/final/dir_top.gds || status=1; \
	  $(STEP_MAKE) -k scan-shift-top top-ir flat-timing idle-power reset-arcs || status=1; exit $$status)

handoff-set: scripts-top signoff-dir_top
	$(call signoff_step,$@,$(STEP_MAKE) handoff)

handoff-set-1ghz: handoff-set signoff-dir_top_1ghz
	$(call signoff_step,$@,$(STEP_MAKE) handoff-1ghz)

# Sign-off runs, in this order; a configuration's first full run records its figures
signoff-dir_bank: build-bank
	$(call signoff_step,$@,signoff run signoff/dir_bank.toml -j $(SIGNOFF_JOBS) $(call record_if_new,dir_bank))

signoff-dir_top: build-top signoff-dir_bank
	$(call signoff_step,$@,python3 flow/top/power_sources.py $(TOP_BUILD)/2_3_pdn.def signoff/dir_top.toml --check && \
	  signoff run signoff/dir_top.toml -j $(SIGNOFF_JOBS) $(call record_if_new,dir_top))

# The 1 GHz grade's lane
signoff-dir_bank_1ghz: build-bank-1ghz
	$(call signoff_step,$@,signoff run signoff/dir_bank_1ghz.toml -j $(SIGNOFF_JOBS) $(call record_if_new,dir_bank_1ghz))

signoff-dir_top_1ghz: build-top-1ghz signoff-dir_bank_1ghz
	$(call signoff_step,$@,python3 flow/top/power_sources.py $(G1_TOP_BUILD)/2_3_pdn.def signoff/dir_top_1ghz.toml --check && \
	  signoff run signoff/dir_top_1ghz.toml -j $(SIGNOFF_JOBS) $(call record_if_new,dir_top_1ghz))

signoff-bank: bank-all reset-check scan-shift
	signoff run signoff/dir_bank.toml

signoff-top: top-all
	python3 flow/top/power_sources.py $(TOP_BUILD)/2_3_pdn.def signoff/dir_top.toml --check
	signoff run signoff/dir_top.toml
	python3 tests/targets.py $(BANK_BUILD)/final/dir_bank.def $(TOP_BUILD)/final/dir_top.def
	$(PYTHON_EXE) tests/check_wells.py $(TOP_BUILD)/final/dir_top.gds
	$(MAKE) scan-shift-top top-ir flat-timing idle-power reset-arcs

# The test command that CI runs
test ci:
	.ci/run

clean:
	rm -rf build/source build/bank build/top build/sim build/ci build/signoff build/handoff build/flat build/power \
	  build/proofs build/signoff_steps build/bank_1ghz build/top_1ghz build/grade_1ghz build/g1rtl build/flat_1ghz \
	  build/power_1ghz build/sim_1ghz build/handoff_1ghz
