# Testbench runs: four-state in poppy, two-state in Verilator as sign-off builds it

SIM_BUILD ?= build/sim
SIM_DESIGN ?= designs/dir_top_800mhz.json
SIM_PLATFORM ?= /opt/orfs/flow/platforms/asap7
SIM_CELLS ?= $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SEED ?= 1
SIM_PERIOD ?= 1.25
SIM_THREADS ?= 4
SIM_INIT ?= random:$(SIM_SEED)
POPPY ?= poppy
VERILATOR ?= verilator

.PHONY: sim sim-twostate sim-%

# File list and runs, both read from the design's description
$(SIM_BUILD)/dir_tb.f: $(SIM_DESIGN) | source
	@mkdir -p $(SIM_BUILD)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	  print("\n".join(["+incdir+" + i for i in b["inc"]] + d["files"] + b["files"]))' $< > $@

$(SIM_BUILD)/runs.txt: $(SIM_DESIGN)
	@mkdir -p $(SIM_BUILD)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

# One run: $(call sim_poppy,plusargs); the log is named after the plusargs
define sim_poppy
name=$$(echo "$(1)" | tr -d '+' | tr ' ' ','); \
$(POPPY) sim -nospecify -initreg $(SIM_INIT) --threads $(SIM_THREADS) -v $(SIM_CELLS) -f $(SIM_BUILD)/dir_tb.f \
  --top dir_tb --seed $(SIM_SEED) $(1) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$$name.log 2>&1; \
if [ "$$(tail -n 1 $(SIM_BUILD)/$$name.log)" = "BENCH PASS" ]; then echo "PASS $$name"; \
else echo "FAIL $$name ($(SIM_BUILD)/$$name.log)"; exit 1; fi
endef

sim: $(SIM_BUILD)/dir_tb.f $(SIM_BUILD)/runs.txt
	@status=0; while read -r args; do \
	  ( $(call sim_poppy,$$args) ) || status=1; \
	done < $(SIM_BUILD)/runs.txt; exit $$status

# sim-collide runs every entry whose test is collide
sim-%: $(SIM_BUILD)/dir_tb.f $(SIM_BUILD)/runs.txt
	@status=0; found=0; while read -r args; do \
	  case " $$args " in *" +test=$* "*) found=1; ( $(call sim_poppy,$$args) ) || status=1;; esac; \
	done < $(SIM_BUILD)/runs.txt; \
	if [ $$found = 0 ]; then ( $(call sim_poppy,+test=$*) ) || status=1; fi; exit $$status

# Two-state build with the options that sign-off uses; the clock gate cell gets a small model
$(SIM_BUILD)/cells/ICGx1_ASAP7_75t_R.sv:
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open;' '  always_latch if (!CLK) open = ENA | SE;' '  assign GCLK = CLK & open;' 'endmodule' > $@

$(SIM_BUILD)/verilator/dir_tb: $(SIM_BUILD)/dir_tb.f $(SIM_BUILD)/cells/ICGx1_ASAP7_75t_R.sv \
                               $(wildcard $(SOURCE_SRC)/rtl/*.sv $(SOURCE_SRC)/sim/*.sv $(SOURCE_SRC)/model/*.sv $(SOURCE_SRC)/tb/*.sv $(SOURCE_SRC)/tb/*.svh)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module dir_tb -Mdir $(SIM_BUILD)/verilator -o dir_tb \
	  $(SIM_BUILD)/cells/ICGx1_ASAP7_75t_R.sv -f $(SIM_BUILD)/dir_tb.f

sim-twostate: $(SIM_BUILD)/verilator/dir_tb $(SIM_BUILD)/runs.txt
	@status=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(SIM_BUILD)/verilator/dir_tb $$args +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/verilator/$$name.log 2>&1; \
	  if grep -qx "BENCH PASS" $(SIM_BUILD)/verilator/$$name.log; then echo "PASS $$name"; \
	  else echo "FAIL $$name ($(SIM_BUILD)/verilator/$$name.log)"; status=1; fi; \
	done < $(SIM_BUILD)/runs.txt; exit $$status

# Four-state reset check of the top from an unknown start; the same bench without a
# reset must fail
reset-check: $(SIM_BUILD)/dir_tb.f
	@mkdir -p $(SIM_BUILD)/reset
	python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["files"] + ["sim/fakeram7_64x28.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv", "tests/reset_x_tb.sv"]))' > $(SIM_BUILD)/reset/files.f
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) -v $(SIM_CELLS) -f $(SIM_BUILD)/reset/files.f \
	  --top reset_x_tb --seed $(SIM_SEED) > $(SIM_BUILD)/reset/reset.log 2>&1
	@grep -q "RESET CHECK PASS" $(SIM_BUILD)/reset/reset.log && echo "reset check passes"
	@if $(POPPY) sim -nospecify --threads $(SIM_THREADS) -v $(SIM_CELLS) -f $(SIM_BUILD)/reset/files.f \
	    --top reset_x_tb --seed $(SIM_SEED) +no_reset > $(SIM_BUILD)/reset/no_reset.log 2>&1; then \
	  echo "reset check passed without a reset"; exit 1; fi
	@grep -q "RESET CHECK FAIL" $(SIM_BUILD)/reset/no_reset.log && echo "reset check fails without a reset, as it must"

# Clock gates closed in the idle run's window, on the RTL (the check looks inside the
# design, so it stays apart from the bench that the netlists share)
.PHONY: gate-idle
gate-idle: $(SIM_BUILD)/dir_tb.f
	$(POPPY) sim -nospecify -initreg $(SIM_INIT) --threads $(SIM_THREADS) -v $(SIM_CELLS) -f $(SIM_BUILD)/dir_tb.f \
	  tests/gate_idle_tb.sv --top gate_idle_tb --seed $(SIM_SEED) +test=idle +period_ns=$(SIM_PERIOD) \
	  > $(SIM_BUILD)/gate_idle.log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $(SIM_BUILD)/gate_idle.log); echo "$$last"; \
	  case "$$last" in "GATE CHECK PASS"*) exit $$status;; *) exit 1;; esac

# Scan shift through every chain of the routed bank netlist, with the kit's cell models
# (the threshold flavours are made from the RVT models at run time); the same run with
# the scan enable held low must fail
SCAN_BANK_NETLIST ?= build/bank/final/dir_bank.v
SCAN_CELLS := AO INVBUF OA SEQ SIMPLE

$(SIM_BUILD)/scan/cells.stamp:
	@mkdir -p $(@D)/cells
	@for file in $(foreach group,$(SCAN_CELLS),$(wildcard $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
	    $(SIM_PLATFORM)/verilog/stdcell/empty.v; do \
	  base=$$(basename $$file .v); \
	  for flavour in L R SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/cells/$${base}_$$flavour.v; done; done
	@touch $@

scan-shift: $(SIM_BUILD)/scan/cells.stamp $(SCAN_BANK_NETLIST)
	printf '%s\n' $(SCAN_BANK_NETLIST) sim/fakeram7_64x28.sv sim/fakeram_256x64.sv tests/scan_shift_bank_tb.sv > $(SIM_BUILD)/scan/files.f
	flops=$$(grep -c '^ *SDFH' $(SCAN_BANK_NETLIST)); \
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) $(addprefix -v ,$(wildcard $(SIM_BUILD)/scan/cells/*.v)) \
	  -f $(SIM_BUILD)/scan/files.f --top scan_shift_bank_tb --seed $(SIM_SEED) +scan_flops=$$flops \
	  > $(SIM_BUILD)/scan/bank.log 2>&1
	@grep -q "SCAN SHIFT PASS" $(SIM_BUILD)/scan/bank.log && grep "^chain\|scan flops" $(SIM_BUILD)/scan/bank.log
	@flops=$$(grep -c '^ *SDFH' $(SCAN_BANK_NETLIST)); \
	  if $(POPPY) sim -nospecify --threads $(SIM_THREADS) $(addprefix -v ,$(wildcard $(SIM_BUILD)/scan/cells/*.v)) \
	    -f $(SIM_BUILD)/scan/files.f --top scan_shift_bank_tb --seed $(SIM_SEED) +scan_flops=$$flops +no_shift \
	    > $(SIM_BUILD)/scan/no_shift.log 2>&1; then echo "scan shift passed with the enable low"; exit 1; fi
	@grep -q "SCAN SHIFT FAIL" $(SIM_BUILD)/scan/no_shift.log
	@echo "scan shift fails with the scan enable held low, as it must"

# The same through all 44 chains of the routed top, whose bank instances take the
# bank netlist. The expected flop count is the top's own plus the bank's for each
# instance, and the same run with the enable low must fail.
SCAN_TOP_NETLIST ?= build/top/final/dir_top.v
SCAN_TOP_FLOPS = $(shell echo $$(( $$(grep -c '^ *SDFH' $(SCAN_TOP_NETLIST)) + \
  $$(grep -c '^ *dir_bank ' $(SCAN_TOP_NETLIST)) * $$(grep -c '^ *SDFH' $(SCAN_BANK_NETLIST)) )))
SCAN_TOP_POPPY = $(POPPY) sim -nospecify --threads $(SIM_THREADS) $(addprefix -v ,$(wildcard $(SIM_BUILD)/scan/cells/*.v)) \
  -f $(SIM_BUILD)/scan/top_files.f --top scan_shift_top_tb --seed $(SIM_SEED) +scan_flops=$(SCAN_TOP_FLOPS)

scan-shift-top: $(SIM_BUILD)/scan/cells.stamp $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
	printf '%s\n' $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) sim/fakeram7_64x256.sv sim/fakeram7_64x28.sv \
	  sim/fakeram_256x64.sv tests/scan_shift_top_tb.sv > $(SIM_BUILD)/scan/top_files.f
	$(SCAN_TOP_POPPY) > $(SIM_BUILD)/scan/top.log 2>&1
	@grep -q "SCAN SHIFT PASS" $(SIM_BUILD)/scan/top.log && grep "^chain\|scan flops" $(SIM_BUILD)/scan/top.log
	@if $(SCAN_TOP_POPPY) +no_shift > $(SIM_BUILD)/scan/top_no_shift.log 2>&1; then \
	  echo "top scan shift passed with the enable low"; exit 1; fi
	@grep -q "SCAN SHIFT FAIL" $(SIM_BUILD)/scan/top_no_shift.log
	@echo "top scan shift fails with the scan enable held low, as it must"

# Ring handshake holds on the RTL (tests/ring_handshake_tb.sv) in the
# runs that use the ring most, with the ring clock's start moved over one core
# period in ten steps. Each run must end with both the bench's and the check's pass.
RING_PHASE_TESTS ?= workload core_reset ring_reset review
RING_PHASE_OFFSETS ?= 0.000 0.125 0.250 0.375 0.500 0.625 0.750 0.875 1.000 1.125

.PHONY: ring-phase
ring-phase: $(SIM_BUILD)/dir_tb.f
	@mkdir -p $(SIM_BUILD)/ring_phase
	@status=0; for test in $(RING_PHASE_TESTS); do for offset in $(RING_PHASE_OFFSETS); do \
	  log=$(SIM_BUILD)/ring_phase/$$test.$$offset.log; \
	  $(POPPY) sim -nospecify -initreg $(SIM_INIT) --threads $(SIM_THREADS) -v $(SIM_CELLS) -f $(SIM_BUILD)/dir_tb.f \
	    tests/ring_handshake_tb.sv --top ring_handshake_tb --seed $(SIM_SEED) +test=$$test +ring_offset_ns=$$offset \
	    +period_ns=$(SIM_PERIOD) > $$log 2>&1; rc=$$?; \
	  if [ $$rc = 0 ] && grep -qx "BENCH PASS" $$log && tail -n 1 $$log | grep -q "^RING HANDSHAKE PASS"; then \
	    echo "PASS $$test at $$offset ns: $$(tail -n 1 $$log)"; \
	  else echo "FAIL $$test at $$offset ns ($$log)"; status=1; fi; \
	done; done; exit $$status
