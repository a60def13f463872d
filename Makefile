# Etesian-DIR: build, test and sign-off targets
#
# The tool-specific rules live in tools/*.mk; this file only names the steps.

SHELL := /bin/bash

.PHONY: all views test ci model sim signoff signoff-bank signoff-top clean

all: views

include $(wildcard tools/*.mk)
-include model/model.mk

# Hand-off views of both levels
views: bank-all top-all

# Every level from a clean checkout to GDS, then the full sign-off of each, one at a time;
# the bank's run must pass before the top's can count it
signoff: signoff-top

signoff-bank: bank-all reset-check scan-shift
	signoff run signoff/dir_bank.toml

signoff-top: signoff-bank top-all
	signoff run signoff/dir_top.toml
	python3 tests/targets.py $(BANK_BUILD)/final/dir_bank.def $(TOP_BUILD)/final/dir_top.def
	$(MAKE) flat-timing idle-power

# The test command that CI runs
test ci:
	.ci/run

clean:
	rm -rf build/bank build/top build/sim build/ci build/signoff
