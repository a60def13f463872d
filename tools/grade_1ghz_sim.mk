# The 1 GHz grade's copy in poppy at the grade's period: the copy's list with both
# directed tests, random collide seeds, mutants of the grade's RTL change, the queues'
# port rules and the merge against the 800 MHz one

G1_PERIOD ?= 1.0
G1_THREADS ?= 3
G1_SEEDS ?= $(shell seq 4 100)
G1_MUTANT_BUILD ?= build/g1rtl/mutants

.PHONY: g1-sim g1-seeds g1-mutants

# poppy's simulation and build threads both stay at G1_THREADS, whatever SRC_THREADS
# or SIM_PERIOD the command line gives. src_run passes SRC_THREADS to --threads, and
# --build-threads rides along in it because src_seeds takes no options of its own.
g1-sim g1-seeds g1-mutants: override SRC_THREADS = $(G1_THREADS) --build-threads $(G1_THREADS)
g1-sim g1-seeds g1-mutants: override SIM_PERIOD = $(G1_PERIOD)

g1-sim: g1-source
	@{ cat $(G1_SRC)/runs.txt; echo "+test=status_dirty"; echo "+test=late_change"; } > $(G1_SRC)/logs/runs.txt
	$(call src_runs,$(G1_SRC),-v $(SIM_CELLS) -f dir_tb.f,$(G1_SRC)/logs/runs.txt,$(G1_SRC)/logs)
	@echo "g1-sim: $$(wc -l < $(G1_SRC)/logs/runs.txt) runs pass at +period_ns=$(G1_PERIOD)"

g1-seeds: SRC_SEEDS = $(strip $(G1_SEEDS))
g1-seeds: g1-source
	$(call src_seeds,$(G1_SRC))

# Mutants of the grade's change, each in a copy of its own. Each gives its file, an
# address that picks the line and a sed command for that line, as earlier changes did. A
# mutant is killed when any of the runs fails. The equivalent ones only change which
# entry past the count is loaded, which no port can see, and must survive: one that is
# killed means that the queue reads an entry loaded without a push.
G1_MUTANT_RUNS ?= +test=workload;+test=backpressure;+test=collide +seed=4
G1_MUTANTS ?= other_bank no_compare never_written pointer_on_write steer_unwritten channel_unwritten \
  always_written any_bank_written
G1_EQUIVALENT ?= pushed_only
G1_MUTANT_other_bank ?= top_merge.sv \.write s/(rsp_valid\[bank\])/(push[(bank + 1) % 4])/
G1_MUTANT_no_compare ?= top_fifo.sv \.enable s/write \&\& (write_pointer == POINTER_BITS.(entry))/write/
G1_MUTANT_never_written ?= top_merge.sv \.write s/(rsp_valid\[bank\])/(1\x27b0)/
G1_MUTANT_pointer_on_write ?= top_fifo.sv if.(push) s/(push)/(write)/
G1_MUTANT_steer_unwritten ?= top_steer.sv \.write s/(push\[bank\])/(1\x27b0)/
G1_MUTANT_channel_unwritten ?= top_mem_channel.sv \.write s/(fetch_valid\[bank\])/(1\x27b0)/
G1_MUTANT_always_written ?= top_merge.sv \.write s/(rsp_valid\[bank\])/(1\x27b1)/
G1_MUTANT_any_bank_written ?= top_merge.sv \.write s/(rsp_valid\[bank\])/(|rsp_valid)/
G1_MUTANT_pushed_only ?= top_merge.sv \.write s/(rsp_valid\[bank\])/(push[bank])/

g1-mutants: g1-source
	@rm -rf $(G1_MUTANT_BUILD) && mkdir -p $(G1_MUTANT_BUILD)
	@printf '%s\n' $(foreach name,$(G1_MUTANTS),'$(name) killed $(G1_MUTANT_$(name))') \
	  $(foreach name,$(G1_EQUIVALENT),'$(name) equivalent $(G1_MUTANT_$(name))') > $(G1_MUTANT_BUILD)/scripts.txt
	@echo '$(G1_MUTANT_RUNS)' | tr ';' '\n' > $(G1_MUTANT_BUILD)/runs.txt
	@wrong=0; while read -r name expected file address script; do \
	  copy=$(G1_MUTANT_BUILD)/$$name; \
	  mkdir -p $$copy/logs && cp -r $(addprefix $(G1_SRC)/,rtl tb model sim dir_tb.f) $$copy/; \
	  sed -i -e "/$$address/$$script" $$copy/rtl/$$file; \
	  diff -r $(G1_SRC)/rtl $$copy/rtl > $$copy/change.diff; \
	  if [ "$$(grep -c '^[<>]' $$copy/change.diff)" != 2 ] || ! grep '^< ' $$copy/change.diff | grep -q -- "$$address"; then \
	    echo "mutant $$name: '$$script' does not change the line at '$$address' in $$file alone"; wrong=$$((wrong + 1)); continue; fi; \
	  failed=""; total=0; while read -r args; do \
	    log=$(abspath $(G1_MUTANT_BUILD))/$$name/logs/$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	    $(call src_run,$$copy,-v $(SIM_CELLS) -f dir_tb.f,$$args,$$log); \
	    total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.1f", a + b }'); \
	    if ! grep -q '^BENCH ' $$log; then failed="$$failed $$args (did not run)"; \
	    elif [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	      failed="$$failed $$args ($$(grep -c '^ERROR' $$log) errors, first: $$(grep -m 1 '^ERROR' $$log | sed 's/^[^:]*: //' | cut -c1-100))"; fi; \
	  done < $(G1_MUTANT_BUILD)/runs.txt; \
	  if echo "$$failed" | grep -q "did not run"; then echo "mutant $$name:$$failed"; wrong=$$((wrong + 1)); \
	  elif [ -n "$$failed" ] && [ $$expected = killed ]; then echo "mutant $$name: killed ($$total s) by$$failed"; \
	  elif [ -z "$$failed" ] && [ $$expected = equivalent ]; then echo "mutant $$name: survives, as an equivalent one must ($$total s)"; \
	  elif [ -z "$$failed" ]; then echo "mutant $$name: SURVIVES ($$total s)"; grep '^> ' $$copy/change.diff; wrong=$$((wrong + 1)); \
	  else echo "mutant $$name: equivalent, yet KILLED ($$total s) by$$failed"; wrong=$$((wrong + 1)); fi; \
	done < $(G1_MUTANT_BUILD)/scripts.txt; \
	echo "$$wrong of $(words $(G1_MUTANTS) $(G1_EQUIVALENT)) mutants end otherwise than listed"; [ $$wrong = 0 ]

# $(call g1_mutate,copy,original): the mutant that the recipe read into file, address and
# script, applied to a copy of one file, which must then differ in that line alone
define g1_mutate
sed -i -e "/$$address/$$script" $(1); \
	  diff $(2) $(1) > $(1).diff; \
	  if [ "$$(grep -c '^[<>]' $(1).diff)" != 2 ] || ! grep '^< ' $(1).diff | grep -q -- "$$address"; then \
	    echo "mutant $$name: '$$script' does not change the line at '$$address' in $$file alone"; exit 1; fi
endef

# Port rules of every top queue (tests/merge_queue_check_tb.sv) in the runs that fill the
# merge's queues. Each bad copy breaks one rule and must fail with it in one run at least.
G1_QUEUE_BUILD ?= build/g1rtl/queue_check
G1_QUEUE_RUNS ?= +test=workload;+test=backpressure;+test=collide +seed=3
G1_QUEUE_BAD ?= always_written pointer_on_write other_bank empty_pop unpushed
G1_MUTANT_empty_pop ?= top_merge.sv assign.pop s/ \&\& waiting\[bank\]//
G1_MUTANT_unpushed ?= top_merge.sv assign.push s/ \&\& !waiting\[bank\]//
G1_RULE_always_written ?= write into a full queue without a pop
G1_RULE_pointer_on_write ?= count above the depth or apart from the pointers
G1_RULE_other_bank ?= push without a write
G1_RULE_empty_pop ?= pop from an empty queue
G1_RULE_unpushed ?= response neither pushed nor taken while the queue holds entries

# $(call g1_queue_run,folder,plusargs,log)
define g1_queue_run
( cd $(1) && $(POPPY) sim -nospecify -initreg $(SIM_INIT) --threads $(G1_THREADS) --build-threads $(G1_THREADS) \
	    -v $(SIM_CELLS) -f dir_tb.f $(abspath tests/merge_queue_check_tb.sv) --top merge_queue_check_tb \
	    --seed $(SIM_SEED) $(2) +period_ns=$(G1_PERIOD) ) > $(3) 2>&1
endef

.PHONY: g1-queue-check g1-merge-compare

g1-queue-check: g1-source
	@rm -rf $(G1_QUEUE_BUILD) && mkdir -p $(G1_QUEUE_BUILD)/logs
	@echo '$(G1_QUEUE_RUNS)' | tr ';' '\n' > $(G1_QUEUE_BUILD)/runs.txt
	@status=0; while read -r args; do \
	  log=$(abspath $(G1_QUEUE_BUILD))/logs/$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	  $(call g1_queue_run,$(G1_SRC),$$args,$$log); \
	  if grep -qx "BENCH PASS" $$log && grep -q "^QUEUE CHECK PASS" $$log; then \
	    echo "PASS $$args, $$(grep -m 1 '^QUEUE CHECK PASS' $$log | tr -d '()' | cut -d ' ' -f 4-)"; \
	    grep "^QUEUE merge queues\|^QUEUE peak" $$log | sed 's/^QUEUE /  /'; \
	  else echo "FAIL $$args ($$log)"; grep -m 5 "^QUEUE \|^ERROR" $$log; status=1; fi; \
	done < $(G1_QUEUE_BUILD)/runs.txt; [ $$status = 0 ]
	@printf '%s\n' $(foreach name,$(G1_QUEUE_BAD),'$(name) $(G1_MUTANT_$(name))') > $(G1_QUEUE_BUILD)/bad.txt
	@printf '%s\n' $(foreach name,$(G1_QUEUE_BAD),'$(name) $(G1_RULE_$(name))') > $(G1_QUEUE_BUILD)/rules.txt
	@wrong=0; while read -r name file address script; do \
	  copy=$(G1_QUEUE_BUILD)/$$name; rule=$$(grep "^$$name " $(G1_QUEUE_BUILD)/rules.txt | cut -d ' ' -f 2-); \
	  mkdir -p $$copy/logs && cp -r $(addprefix $(G1_SRC)/,rtl tb model sim dir_tb.f) $$copy/; \
	  ( $(call g1_mutate,$$copy/rtl/$$file,$(G1_SRC)/rtl/$$file) ) || { wrong=$$((wrong + 1)); continue; }; \
	  fired=""; rules=""; while read -r args; do \
	    log=$(abspath $(G1_QUEUE_BUILD))/$$name/logs/$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	    $(call g1_queue_run,$$copy,$$args,$$log); \
	    if grep -q "^QUEUE CHECK PASS" $$log; then echo "  $$name, $$args: queue check passes"; \
	    elif grep -q "^QUEUE CHECK FAIL" $$log; then \
	      echo "  $$name, $$args: $$(grep -m 1 ' in cycle ' $$log || grep -m 1 '^ERROR' $$log)"; \
	      grep -q "^QUEUE .*: $$rule in cycle " $$log && fired="$$fired, $$args"; \
	      rules="$$rules$$(sed -En 's/^QUEUE [a-z ]+ queue [0-3]: (.*) in [0-9]+ cycles$$/\1/p' $$log);"; \
	    else echo "  $$name, $$args: did not run ($$log)"; wrong=$$((wrong + 1)); fi; \
	  done < $(G1_QUEUE_BUILD)/runs.txt; \
	  if [ -n "$$fired" ]; then echo "bad copy $$name: fails on '$$rule' in $${fired#, }"; \
	    echo "  rules broken: $$(echo "$$rules" | tr ';' '\n' | sed '/^$$/d' | sort -u | paste -sd ';' | sed 's/;/; /g')"; \
	  else echo "bad copy $$name: NOT caught by '$$rule'"; wrong=$$((wrong + 1)); fi; \
	done < $(G1_QUEUE_BUILD)/bad.txt; \
	echo "$$wrong of $(words $(G1_QUEUE_BAD)) bad copies end otherwise than listed"; [ $$wrong = 0 ]

# The 800 MHz merge against the grade's, side by side in tests/merge_compare_tb.sv. Both
# carry the same module names, so the 800 MHz files get renamed copies here. The bad
# copies of the grade's files must differ in the first seed, and the equivalent ones must
# agree in every seed. One run without the bank's credit limit is only reported.
G1_COMPARE_BUILD ?= build/g1rtl/merge_compare
G1_COMPARE_SEEDS ?= 1 2 3 4 5 6 7 8
G1_COMPARE_CYCLES ?= 200000
G1_COMPARE_BAD ?= never_written next_bank_written always_written no_compare pointer_on_write
G1_COMPARE_EQUIVALENT ?= pushed_only
G1_MUTANT_next_bank_written ?= top_merge.sv \.write s/(rsp_valid\[bank\])/(rsp_valid[(bank + 1) % 4])/
G1_COMPARE_FILES := clock_gate.sv top_fifo.sv top_merge.sv

# $(call g1_compare_run,folder of the grade's files,plusargs,log)
define g1_compare_run
$(POPPY) sim -nospecify --threads $(G1_THREADS) --build-threads $(G1_THREADS) -v $(SIM_CELLS) \
	    $(addprefix $(G1_COMPARE_BUILD)/release/,$(G1_COMPARE_FILES)) $(addprefix $(1)/,$(G1_COMPARE_FILES)) \
	    tests/merge_compare_tb.sv --top merge_compare_tb --seed $(SIM_SEED) +cycles=$(G1_COMPARE_CYCLES) $(2) > $(3) 2>&1
endef

g1-merge-compare: g1-source
	@rm -rf $(G1_COMPARE_BUILD) && mkdir -p $(G1_COMPARE_BUILD)/release $(G1_COMPARE_BUILD)/logs
	@for file in $(G1_COMPARE_FILES); do \
	  sed -E 's/\b(top_merge|top_fifo|clock_gate)\b/\1_release/g' $(SOURCE_SRC)/rtl/$$file > $(G1_COMPARE_BUILD)/release/$$file; \
	  grep -q "^module $${file%.sv}_release\b" $(G1_COMPARE_BUILD)/release/$$file || { echo "no renamed module in $$file"; exit 1; }; done
	@if cmp -s $(SOURCE_SRC)/rtl/top_fifo.sv $(G1_SRC)/rtl/top_fifo.sv; then echo "release and grade have the same top_fifo"; exit 1; fi
	@status=0; for seed in $(G1_COMPARE_SEEDS); do \
	  log=$(G1_COMPARE_BUILD)/logs/seed_$$seed.log; \
	  $(call g1_compare_run,$(G1_SRC)/rtl,+seed=$$seed,$$log); \
	  if grep -q "^MERGE COMPARE PASS" $$log; then echo "PASS seed $$seed"; grep "^merge compare: [0-9p]" $$log | sed 's/^merge compare:/ /'; \
	  else echo "FAIL seed $$seed ($$log)"; grep -m 2 "^COMPARE\|^MERGE COMPARE\|error" $$log; status=1; fi; \
	done; [ $$status = 0 ]
	@log=$(G1_COMPARE_BUILD)/logs/no_credits.log; \
	  $(call g1_compare_run,$(G1_SRC)/rtl,+seed=$(firstword $(G1_COMPARE_SEEDS)) +no_credits,$$log); \
	  grep -q "^MERGE COMPARE" $$log || { echo "the run without credits did not run ($$log)"; exit 1; }; \
	  echo "without the credit limit: $$(grep -m 1 '^COMPARE\|^MERGE COMPARE' $$log), $$(grep '^merge compare: responses into' $$log | cut -d ' ' -f 3-)"
	@printf '%s\n' $(foreach name,$(G1_COMPARE_BAD),'$(name) differs $(G1_MUTANT_$(name))') \
	  $(foreach name,$(G1_COMPARE_EQUIVALENT),'$(name) equivalent $(G1_MUTANT_$(name))') > $(G1_COMPARE_BUILD)/bad.txt
	@wrong=0; while read -r name expected file address script; do \
	  copy=$(G1_COMPARE_BUILD)/$$name; mkdir -p $$copy; cp $(addprefix $(G1_SRC)/rtl/,$(G1_COMPARE_FILES)) $$copy/; \
	  ( $(call g1_mutate,$$copy/$$file,$(G1_SRC)/rtl/$$file) ) || { wrong=$$((wrong + 1)); continue; }; \
	  if [ $$expected = differs ]; then seeds="$(firstword $(G1_COMPARE_SEEDS))"; else seeds="$(G1_COMPARE_SEEDS)"; fi; \
	  passed=0; failed=0; first=""; for seed in $$seeds; do \
	    log=$$copy/seed_$$seed.log; \
	    $(call g1_compare_run,$$copy,+seed=$$seed,$$log); \
	    if grep -q "^MERGE COMPARE PASS" $$log; then passed=$$((passed + 1)); \
	    elif grep -q "^MERGE COMPARE FAIL" $$log; then failed=$$((failed + 1)); [ -n "$$first" ] || first="$$(grep -m 1 '^COMPARE' $$log)"; \
	    else echo "mutant $$name, seed $$seed: did not run ($$log)"; wrong=$$((wrong + 1)); fi; \
	  done; \
	  if [ $$expected = differs ] && [ $$failed != 0 ]; then echo "mutant $$name: differs, $$first"; \
	  elif [ $$expected = equivalent ] && [ $$failed = 0 ] && [ $$passed != 0 ]; then echo "mutant $$name: agrees in $$passed seeds, as an equivalent one must"; \
	  else echo "mutant $$name: expected to be $$expected, $$passed seeds agree and $$failed differ $$first"; wrong=$$((wrong + 1)); fi; \
	done < $(G1_COMPARE_BUILD)/bad.txt; \
	echo "$$wrong of $(words $(G1_COMPARE_BAD) $(G1_COMPARE_EQUIVALENT)) mutants end otherwise than listed"; [ $$wrong = 0 ]
