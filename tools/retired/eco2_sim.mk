# Release 1.3 in poppy: the copy with both patches, the status-2 test on release 1.2's RTL
# and netlists, mutants of the fix and random collide seeds

ECO2_TEST ?= status_dirty
ECO2_PREVIOUS_PATCHES ?= eco/late_change.patch
ECO2_TOP_NETLIST ?= build/top/final/dir_top.v
ECO2_PREVIOUS_NETLIST ?= build/bank_eco/final/dir_bank.v
ECO2_BANK_NETLIST ?= build/bank_eco2/final/dir_bank.v

ECO2_PREVIOUS := $(ECO2_BUILD)/previous
ECO2_NETLIST_SIM := $(ECO2_BUILD)/netlist

.PHONY: eco2-sim eco2-previous-source eco2-previous eco2-previous-netlist eco2-netlist eco2-mutants eco2-seeds

# $(call eco2_runs,folder,file list,runs file,log folder): every run of the file, each
# must pass
define eco2_runs
	@mkdir -p $(4)
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(abspath $(4))/$$name.log; \
	  $(call eco_run,$(1),$(2),$$args,$$log); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$name ($$seconds s)"; \
	  else echo "FAIL $$name ($$log)"; grep -m 3 "^ERROR" $$log; status=1; fi; \
	done < $(3); exit $$status
endef

# Cases of the status-2 test that must each fail in every bank on release 1.2, with one
# unchanged writeback, and the model's line on that write, which names no case
ECO2_FAILING_CASES ?= status 2 update;status 2 update one cycle behind another;lookup one cycle behind a status 2 update;lookup two cycles behind a status 2 update;update parked, then answered with status 2;update of an aliased tag
ECO2_EXPECTED ?= (($(subst ;,|,$(ECO2_FAILING_CASES))), bank [0-3]: line [0-9a-f]+ written 1 times to memory, expected 0|victim write of line [0-9a-f]+, which had no update since it was filled: a clean line was written back)

# $(call eco2_expect_failure,log,what): the status-2 test must fail in each listed case
# in every bank, with the listed lines only. Two lines per case and bank also hold the
# other cases to none.
define eco2_expect_failure
	@grep -q "TEST updates answered with status 2" $(1) || { echo "$(2): the test did not run ($(1))"; tail -n 5 $(1); exit 1; }
	@if [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]; then echo "$(2): +test=$(ECO2_TEST) passed ($(1)), so it shows nothing"; exit 1; fi
	@echo '$(ECO2_FAILING_CASES)' | tr ';' '\n' > $(1).cases; status=0; \
	while read -r case; do for bank in 0 1 2 3; do \
	  grep -Eq "^ERROR .* cycle [0-9]+: $$case, bank $$bank: line [0-9a-f]+ written 1 times to memory, expected 0$$" $(1) || \
	    { echo "$(2): no unchanged writeback in case '$$case', bank $$bank ($(1))"; status=1; }; done; done < $(1).cases; exit $$status
	@if grep "^ERROR" $(1) | grep -Evq "$(ECO2_EXPECTED)$$"; then \
	  echo "$(2): other failures in $(1)"; grep "^ERROR" $(1) | grep -Ev "$(ECO2_EXPECTED)$$"; exit 1; fi
	@errors=$$(grep -c "^ERROR" $(1)); expected=$$(( $$(wc -l < $(1).cases) * 8 )); if [ $$errors != $$expected ]; then \
	  echo "$(2): $$errors errors in $(1), while the listed cases give $$expected"; exit 1; fi
	@grep "^ERROR" $(1); tail -n 1 $(1)
	@echo "$(2): +test=$(ECO2_TEST) fails as listed, as it must"
endef

# The two directed tests, then the copy's list, with the collide seed 2 that the
# release's bench leaves out
eco2-sim: eco2-source
	@{ echo "+test=$(ECO2_TEST)"; echo "+test=late_change"; cat $(ECO2_SRC)/runs.txt; \
	  grep -qx -- "+test=collide +seed=2" $(ECO2_SRC)/runs.txt || echo "+test=collide +seed=2"; } > $(ECO2_SRC)/logs/runs.txt
	$(call eco2_runs,$(ECO2_SRC),-v $(SIM_CELLS) -f dir_tb.f,$(ECO2_SRC)/logs/runs.txt,$(ECO2_SRC)/logs)

# Release 1.2's RTL (the late change's patch alone) under release 1.3's bench and model
eco2-previous-source: eco2-source
	@rm -rf $(ECO2_PREVIOUS) && mkdir -p $(ECO2_PREVIOUS)/logs
	cp -r $(ECO2_SOURCES) $(ECO2_PREVIOUS)/
	@for patch in $(ECO2_PREVIOUS_PATCHES); do \
	  echo "patch -p1 --fuzz=0 < $$patch"; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d $(ECO2_PREVIOUS) -i $(abspath .)/$$patch || exit 1; done
	rm -rf $(ECO2_PREVIOUS)/tb $(ECO2_PREVIOUS)/model && cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_PREVIOUS)/
	cp $(ECO2_SRC)/dir_tb.f $(ECO2_PREVIOUS)/
	@if cmp -s $(ECO2_PREVIOUS)/rtl/dir_bank.sv $(ECO2_SRC)/rtl/dir_bank.sv; then \
	  echo "$(ECO2_PREVIOUS) has release 1.3's bank"; exit 1; fi

eco2-previous: eco2-previous-source
	@$(call eco_run,$(ECO2_PREVIOUS),-v $(SIM_CELLS) -f dir_tb.f,+test=$(ECO2_TEST),$(abspath $(ECO2_PREVIOUS))/logs/rtl.log); \
	  echo "release 1.2 RTL, +test=$(ECO2_TEST): $$seconds s"
	$(call eco2_expect_failure,$(ECO2_PREVIOUS)/logs/rtl.log,release 1.2 RTL)

# $(call eco2_netlists,files): the netlists are only read here, never rebuilt, so one that is
# missing stops the target
define eco2_netlists
	@for file in $(1); do test -f $$file || { echo "no netlist $$file"; exit 1; }; done
	@md5sum $(1)
endef

# Routed netlists with the kit's cell models, as eco-frozen-netlist runs them
eco2-previous-netlist: eco2-previous-source $(ECO_BUILD)/cells.stamp
	$(call eco2_netlists,$(ECO2_TOP_NETLIST) $(ECO2_PREVIOUS_NETLIST))
	printf '%s\n' +incdir+tb $(abspath $(ECO2_TOP_NETLIST) $(ECO2_PREVIOUS_NETLIST)) sim/fakeram7_64x28.sv sim/fakeram_256x64.sv \
	  sim/fakeram7_64x256.sv model/dir_ref_pkg.sv tb/dir_tb.sv > $(ECO2_PREVIOUS)/netlist.f
	@$(call eco_run,$(ECO2_PREVIOUS),$(addprefix -v ,$(abspath $(wildcard $(ECO_BUILD)/cells/*.v))) -f netlist.f,+test=$(ECO2_TEST),$(abspath $(ECO2_PREVIOUS))/logs/netlist.log); \
	  echo "release 1.2 netlists, +test=$(ECO2_TEST): $$seconds s"
	$(call eco2_expect_failure,$(ECO2_PREVIOUS)/logs/netlist.log,release 1.2 netlists)

# Release 1.3's bank netlist in each bank of the routed top: both directed tests and the
# copy's list. The file list stays outside the copy, which the sign-off also reads and
# eco2-source replaces whenever its content differs.
eco2-netlist: eco2-source $(ECO_BUILD)/cells.stamp
	$(call eco2_netlists,$(ECO2_TOP_NETLIST) $(ECO2_BANK_NETLIST))
	@mkdir -p $(ECO2_NETLIST_SIM)
	printf '%s\n' +incdir+$(abspath $(ECO2_SRC))/tb $(abspath $(ECO2_TOP_NETLIST) $(ECO2_BANK_NETLIST)) \
	  $(addprefix $(abspath $(ECO2_SRC))/,sim/fakeram7_64x28.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
	  model/dir_ref_pkg.sv tb/dir_tb.sv) > $(ECO2_NETLIST_SIM)/netlist.f
	@{ echo "+test=$(ECO2_TEST)"; echo "+test=late_change"; cat $(ECO2_SRC)/runs.txt; } > $(ECO2_NETLIST_SIM)/runs.txt
	$(call eco2_runs,$(ECO2_SRC),$(addprefix -v ,$(abspath $(wildcard $(ECO_BUILD)/cells/*.v))) -f $(abspath $(ECO2_NETLIST_SIM))/netlist.f,$(ECO2_NETLIST_SIM)/runs.txt,$(ECO2_NETLIST_SIM))

# Mutants of the fix, each of which the status-2 test must kill. Each gives its file, an
# address that picks the line and a sed command for that line. A mutant that does not
# change exactly one line, the addressed one, or whose copy's test does not start, fails
# the target. The last one lies outside the fix: the modify stage takes an update
# answered with status 2 as a write, which the fix relies on never happening.
ECO2_MUTANTS ?= unanswered any_op tag_set_mark tag_way_mark no_bypass any_set_bypass tag_set_write error_write
ECO2_MUTANT_unanswered ?= dir_bank.sv \.mark_dirty( s/(answer && /(b2_request_valid \&\& /
ECO2_MUTANT_any_op ?= dir_bank.sv \.mark_dirty( s/(answer && b2_request\.op == OP_UPDATE)/(answer)/
ECO2_MUTANT_tag_set_mark ?= dir_bank.sv \.mark_set s/(b2_request\.set)/(b1_request.set)/
ECO2_MUTANT_tag_way_mark ?= dir_bank.sv \.mark_way s/(hit_way)/(b1_hit_way)/
ECO2_MUTANT_no_bypass ?= bank_line_state.sv next_dirty\[mark_way\] s/= 1.b1;/= next_dirty[mark_way];/
ECO2_MUTANT_any_set_bypass ?= bank_line_state.sv if.(mark_dirty.&& s/(mark_dirty && mark_set == tag_set)/(mark_dirty)/
ECO2_MUTANT_tag_set_write ?= bank_line_state.sv dirty\[mark_set\] s/dirty\[mark_set\]/dirty[tag_set]/
ECO2_MUTANT_error_write ?= dir_bank.sv b3_update.<=.answer s/<= answer && /<= (answer || answer_error) \&\& /

eco2-mutants: eco2-source
	@rm -rf $(ECO2_BUILD)/mutants && mkdir -p $(ECO2_BUILD)/mutants
	@printf '%s\n' $(foreach name,$(ECO2_MUTANTS),'$(name) $(ECO2_MUTANT_$(name))') > $(ECO2_BUILD)/mutants/scripts.txt
	@survivors=0; while read -r name file address script; do \
	  copy=$(ECO2_BUILD)/mutants/$$name; log=$(abspath $(ECO2_BUILD))/mutants/$$name/logs/$(ECO2_TEST).log; \
	  mkdir -p $$copy/logs && cp -r $(addprefix $(ECO2_SRC)/,rtl tb model sim dir_tb.f) $$copy/; \
	  sed -i -e "/$$address/$$script" $$copy/rtl/$$file; \
	  diff -r $(ECO2_SRC)/rtl $$copy/rtl > $$copy/change.diff; \
	  if [ "$$(grep -c '^[<>]' $$copy/change.diff)" != 2 ] || ! grep '^< ' $$copy/change.diff | grep -q -- "$$address"; then \
	    echo "mutant $$name: '$$script' does not change the line at '$$address' in $$file alone"; survivors=$$((survivors + 1)); continue; fi; \
	  $(call eco_run,$$copy,-v $(SIM_CELLS) -f dir_tb.f,+test=$(ECO2_TEST),$$log); \
	  if ! grep -q "TEST updates answered with status 2" $$log; then \
	    echo "mutant $$name: the test did not run ($$log)"; tail -n 3 $$log; survivors=$$((survivors + 1)); \
	  elif [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "mutant $$name: SURVIVES ($$seconds s, $$log)"; grep '^> ' $$copy/change.diff; survivors=$$((survivors + 1)); \
	  else \
	    echo "mutant $$name: killed, $$(grep -c '^ERROR' $$log) errors ($$seconds s), first: $$(grep -m 1 '^ERROR' $$log | sed 's/^[^:]*: //')"; fi; \
	done < $(ECO2_BUILD)/mutants/scripts.txt; \
	echo "$$survivors of $(words $(ECO2_MUTANTS)) mutants survive or did not run"; [ $$survivors = 0 ]

# Random collide runs on the copy; ECO2_SEEDS can shorten the list
ECO2_SEEDS ?= $(shell seq 4 400)

eco2-seeds: ECO_SEEDS = $(strip $(ECO2_SEEDS))
eco2-seeds: eco2-source
	$(call eco_seeds,$(ECO2_SRC))
