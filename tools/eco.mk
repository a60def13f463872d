# Late change to victim choice, run in poppy and synthesized on a patched copy of the sources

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

# The only failure that the frozen design may show in the new test
ECO_EXPECTED := late change, bank [0-3], (lookup|update) of B: line [0-9a-f]+ written 1 times to memory, expected 0

.PHONY: eco-source eco-frozen-source eco-sim eco-frozen eco-frozen-netlist eco-seeds eco-seeds-frozen eco-synth

# $(call eco_copy,folder): the working sources with the patch applied. A hunk that does
# not apply exactly stops the target.
define eco_copy
	@rm -rf $(1) && mkdir -p $(1)/logs
	cp -r $(ECO_SOURCES) $(1)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(1) -i $(abspath $(ECO_PATCH))
	cd $(1) && python3 -c 'import json, sys; d = json.load(open("designs/dir_top.json")); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in b["inc"]] + d["files"] + b["files"]))' > dir_tb.f
	cd $(1) && python3 -c 'import json; print("\n".join(json.load(open("designs/dir_top.json"))["bench"]["plusargs"]))' > runs.txt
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

# The patched bench with the RTL as it is in the repository
eco-frozen-source:
	$(call eco_copy,$(ECO_FROZEN))
	rm -rf $(ECO_FROZEN)/rtl && cp -r $(ECO_FROZEN_RTL) $(ECO_FROZEN)/rtl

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
	    platform=$(BANK_PLATFORM) -- $(addprefix $(ECO_SRC)/,$(BANK_RTL)) > $(ECO_BUILD)/synth/synth.log 2>&1; status=$$?; \
	  echo "run time $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/synth/synth.log; \
	  grep -E 'FLOW-04[0-2]|ERROR' $(ECO_BUILD)/synth/synth.log; exit $$status
	@cat $(ECO_BUILD)/synth/synth_counts.txt
