# The sources that both grades build: the RTL, testbench and model as they stood at the
# first sign-off, with the patches of the later changes applied in order to a copy. The
# copy is what poppy runs and gatesyn synthesizes.

SOURCE_BUILD ?= build/source
SOURCE_PATCHES ?= eco/late_change.patch eco/status_dirty.patch eco/ring_chain.patch
SOURCE_COPIED ?= rtl tb model designs sim
SOURCE_SRC := $(SOURCE_BUILD)/src
SRC_THREADS ?= 4

.PHONY: source source-sim source-seeds source-previous source-previous-copy

# $(call source_copy,folder,patches[,from/]): the frozen sources, or those of another
# copy, with the patches applied in order. A hunk that does not apply exactly stops the target. The copy is made in a folder
# of its own beside the target, so that two makes never write into one, and replaces the
# target only when its content differs, because a sign-off may be reading it meanwhile.
define source_copy
	@mkdir -p $(dir $(1)); new=$$(mktemp -d $(1).new.XXXXXX) && mkdir -p $$new/logs && \
	  cp -r $(addprefix $(3),$(SOURCE_COPIED)) $$new/ && \
	  for patch in $(2); do echo "patch -p1 --fuzz=0 < $$patch"; \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d $$new -i $(abspath .)/$$patch || { rm -rf $$new; exit 1; }; done && \
	  ( cd $$new && python3 -c 'import json; d = json.load(open("designs/dir_top.json")); b = d["bench"]; \
	    print("\n".join(["+incdir+" + i for i in b["inc"]] + d["files"] + b["files"]))' > dir_tb.f && \
	    python3 -c 'import json; print("\n".join(json.load(open("designs/dir_top.json"))["bench"]["plusargs"]))' > runs.txt ) && \
	  if [ -d $(1) ] && diff -rq -x logs $$new $(1) > /dev/null; then \
	    rm -rf $$new; mkdir -p $(1)/logs; echo "$(1): unchanged"; \
	  else rm -rf $(1) && mv $$new $(1) && echo "$(1): new copy"; fi
endef

source:
	$(call source_copy,$(SOURCE_SRC),$(SOURCE_PATCHES))

# $(call content_stamp,files,settings): rewrite the target only when the hash of the
# files' content and the settings changed
define content_stamp
	@mkdir -p $(@D)
	@hashes=$$(sha256sum $(1)) || exit 1; \
	  { echo "$$hashes" | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(call src_run,folder,file list,plusargs,log): one run from inside a copy, timed
define src_run
start=$$(date +%s.%N); \
  ( cd $(1) && $(POPPY) sim -nospecify -initreg $(SIM_INIT) --threads $(SRC_THREADS) $(2) \
    --top dir_tb --seed $(SIM_SEED) $(3) +period_ns=$(SIM_PERIOD) ) > $(4) 2>&1; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')
endef

# $(call src_runs,folder,file list,runs file,log folder): every run of the file, each
# must pass
define src_runs
	@mkdir -p $(4)
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(abspath $(4))/$$name.log; \
	  $(call src_run,$(1),$(2),$$args,$$log); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$name ($$seconds s)"; \
	  else echo "FAIL $$name ($$log)"; grep -m 3 "^ERROR" $$log; status=1; fi; \
	done < $(3); exit $$status
endef

# Random collide runs over many seeds on a copy. Every seed must pass, and the failing
# ones are listed with their first error.
SRC_SEEDS ?= $(shell seq 4 400)

define src_seeds
	@failed=0; for seed in $(SRC_SEEDS); do \
	  log=$(1)/logs/collide_$$seed.log; \
	  $(call src_run,$(1),-v $(SIM_CELLS) -f dir_tb.f,+test=collide +seed=$$seed,$(abspath $(1))/logs/collide_$$seed.log); \
	  if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "seed $$seed: $$(grep -m 1 '^ERROR' $$log || tail -n 1 $$log)"; fi; \
	done; \
	echo "$(1): $$failed of $(words $(SRC_SEEDS)) collide seeds fail"; [ $$failed = 0 ]
endef

# Every run of the copy's list, and the tests of the two earlier changes, which the list
# leaves out
source-sim: source
	@{ cat $(SOURCE_SRC)/runs.txt; echo "+test=late_change"; echo "+test=status_dirty"; } > $(SOURCE_SRC)/logs/runs.txt
	$(call src_runs,$(SOURCE_SRC),-v $(SIM_CELLS) -f dir_tb.f,$(SOURCE_SRC)/logs/runs.txt,$(SOURCE_SRC)/logs)

source-seeds: source
	$(call src_seeds,$(SOURCE_SRC))

# The tests of the last change on the RTL before it: release 1.3's RTL (the first two
# patches) under the new bench and model. Each test must fail, with its listed cases only.
SOURCE_PREVIOUS := $(SOURCE_BUILD)/previous
SOURCE_PREVIOUS_PATCHES ?= eco/late_change.patch eco/status_dirty.patch
SOURCE_PREVIOUS_RTL := $(SOURCE_BUILD)/previous_rtl

source-previous-copy: source
	$(call source_copy,$(SOURCE_PREVIOUS_RTL),$(SOURCE_PREVIOUS_PATCHES))
	@rm -rf $(SOURCE_PREVIOUS) && mkdir -p $(SOURCE_PREVIOUS)/logs
	cp -r $(SOURCE_PREVIOUS_RTL)/rtl $(addprefix $(SOURCE_SRC)/,tb model sim designs dir_tb.f) $(SOURCE_PREVIOUS)/

# Each test must fail on release 1.3's RTL, every error line must be one of its listed
# cases, and each must fail in the listed number of lines: two in each refused case, the
# bench's limit of 50 at the ring's reset edge, and the fifth request of a miss in each bank.
SOURCE_PREVIOUS_ring_refused := 4 ring_refused case [AB], (write to unmapped register (20|fc)|write to SCRATCH)( in a core reset)?: answered [0-9a-f]{12}, expected [0-9a-f]{12}
SOURCE_PREVIOUS_ring_reset_edge := 50 ring_reset_edge: (ring_in_ready 1 at the ring edge [0-9.]+ ns after ring_rst_n fell|packet [0-9a-f]{12} (taken at the ring edge [0-9.]+ ns after ring_rst_n fell|taken at [0-9.]+ ns never left on ring_out|offered as ring_rst_n fell 2 ns before the edge left ring_out 0 times, expected once)|[0-9]+ packets not taken and [0-9]+ taken but not out after [0-9]+ ring edges)
SOURCE_PREVIOUS_chain_five := 4 chain after a miss, bank [0-3]: request 4 \(entry 4\) answered with fetched 0, expected 1

# $(call source_previous_test,test): one test on release 1.3's RTL, judged by its listed lines
define source_previous_test
	@log=$(abspath $(SOURCE_PREVIOUS))/logs/$(1).log; \
	  $(call src_run,$(SOURCE_PREVIOUS),-v $(SIM_CELLS) -f dir_tb.f,+test=$(1),$$log); \
	  count='$(firstword $(SOURCE_PREVIOUS_$(1)))'; pattern='$(wordlist 2,999,$(SOURCE_PREVIOUS_$(1)))'; \
	  if ! grep -q '^BENCH ' $$log; then echo "$(1): the run did not end ($$log)"; tail -n 5 $$log; exit 1; fi; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "$(1): passed on release 1.3's RTL, so it shows nothing"; exit 1; fi; \
	  if grep '^ERROR' $$log | grep -Evq -- ": $$pattern$$"; then \
	    echo "$(1): failures other than the listed ones ($$log)"; grep '^ERROR' $$log | grep -Ev -- ": $$pattern$$" | head; exit 1; fi; \
	  errors=$$(grep -c '^ERROR' $$log); \
	  if [ "$$errors" != "$$count" ]; then echo "$(1): $$errors errors in $$log, expected $$count"; exit 1; fi; \
	  grep '^ERROR' $$log | head -n 4; tail -n 1 $$log; \
	  echo "$(1): fails on release 1.3's RTL as listed, as it must ($$seconds s)"
endef

source-previous: source-previous-copy
	$(call source_previous_test,ring_refused)
	$(call source_previous_test,ring_reset_edge)
	$(call source_previous_test,chain_five)

# Long workload runs on the copies of both grades, the bench patched to count accepted
# requests in 1,000-cycle windows and to trace the banks' state at each stall. Every run
# must pass, and the summary fails on a log that it cannot read whole.
WINDOWS_BUILD ?= build/windows
WINDOWS_SEEDS ?= $(shell seq 1 40)
WINDOWS_CYCLES ?= 90000
WINDOWS_JOBS ?= 12

.PHONY: workload-windows
workload-windows: g1-source
	$(call source_copy,$(WINDOWS_BUILD)/800mhz,tests/workload_windows.patch,$(SOURCE_SRC)/)
	$(call source_copy,$(WINDOWS_BUILD)/1ghz,tests/workload_windows.patch,$(G1_SRC)/)
	@rm -f $(WINDOWS_BUILD)/800mhz/logs/seed_*.log $(WINDOWS_BUILD)/1ghz/logs/seed_*.log
	@for seed in $(WINDOWS_SEEDS); do echo "800mhz 1.25 $$seed"; echo "1ghz 1.0 $$seed"; done | \
	  xargs -P $(WINDOWS_JOBS) -n 3 sh -c 'cd $(WINDOWS_BUILD)/$$0 && \
	    $(POPPY) sim -nospecify -initreg $(SIM_INIT) --threads 1 -v $(SIM_CELLS) -f dir_tb.f --top dir_tb --seed $(SIM_SEED) \
	      +test=workload +seed=$$2 +workload_cycles=$(WINDOWS_CYCLES) +stall_trace +period_ns=$$1 > logs/seed_$$2.log 2>&1; \
	    [ "$$(tail -n 1 logs/seed_$$2.log)" = "BENCH PASS" ] || { echo "FAIL $$0 seed $$2"; exit 1; }'
	@python3 tests/workload_windows.py 800mhz=$(WINDOWS_BUILD)/800mhz/logs 1ghz=$(WINDOWS_BUILD)/1ghz/logs \
	  > $(WINDOWS_BUILD)/summary.txt; status=$$?; cat $(WINDOWS_BUILD)/summary.txt; exit $$status
