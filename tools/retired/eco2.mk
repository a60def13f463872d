# Second ECO (release 1.3): the status-2 dirty-marking fix, applied after the late change's
# patch to a copy of the sources. The copy is what poppy runs and gatesyn synthesizes for
# the bank with both changes.

ECO2_BUILD ?= build/eco_status
ECO2_PATCHES ?= eco/late_change.patch eco/status_dirty.patch
ECO2_SOURCES ?= rtl tb model designs sim

ECO2_SRC := $(ECO2_BUILD)/src

# The patched bank's sources, from the copy's own list, read when a recipe runs
ECO2_BANK_FILES = $$(python3 -c 'import json; print(" ".join("$(ECO2_SRC)/" + name for name in json.load(open("$(ECO2_SRC)/designs/dir_bank.json"))["files"]))')

.PHONY: eco2-source

# Both patches in order; a hunk that does not apply exactly stops the target. As with the
# late change's copy, the folder is replaced only when its content differs.
eco2-source:
	@rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new/logs
	cp -r $(ECO2_SOURCES) $(ECO2_SRC).new/
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch -p1 --fuzz=0 < $$patch"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d $(ECO2_SRC).new -i $(abspath .)/$$patch || exit 1; done
	cd $(ECO2_SRC).new && python3 -c 'import json, sys; d = json.load(open("designs/dir_top.json")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in b["inc"]] + d["files"] + b["files"]))' > dir_tb.f
	cd $(ECO2_SRC).new && python3 -c 'import json; print("\n".join(json.load(open("designs/dir_top.json"))["bench"]["plusargs"]))' > runs.txt
	@if [ -d $(ECO2_SRC) ] && diff -rq -x logs $(ECO2_SRC).new $(ECO2_SRC) > /dev/null; then \
	  rm -rf $(ECO2_SRC).new; mkdir -p $(ECO2_SRC)/logs; echo "$(ECO2_SRC): unchanged"; \
	else rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC); fi
