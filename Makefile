# Etesian-DIR: build, test and sign-off targets
#
# The tool-specific rules live in tools/*.mk; this file only names the steps.

SHELL := /bin/bash

.PHONY: all views test ci model sim signoff clean

all: views

include $(wildcard tools/*.mk)
-include model/model.mk

# Hand-off views of both levels
views: bank-all top-all

# The test command that CI runs
test ci:
	.ci/run

clean:
	rm -rf build/bank build/top build/sim build/ci build/signoff
