# Idle power against full load: the testbench's workload and idle runs on the routed
# netlists of both levels (simulator, kit cell models), each window's activity dumped,
# and standard-cell power at the typical corner over each window (flow/flat/power.tcl)

POWER_BUILD ?= build/power
SIM_BUILD ?= build/sim
POWER_BANK_SPEF ?= $(BANK_BUILD)/views_rcx/dir_bank_tt.spef
POWER_BANK_NETLIST ?= $(BANK_BUILD)/final/dir_bank.v
POWER_TOP_SPEF ?= $(TOP_FINAL)/dir_top_ss.spef
POWER_SDC ?= constraints/dir_top.sdc
power_cells = $(addprefix -v ,$(wildcard $(SIM_BUILD)/scan/cells/*.v))
power_sim = $(POPPY) sim -nospecify -initreg random:1 --threads $(SIM_THREADS) $(power_cells) \
  -f $(POWER_BUILD)/files.f --top power_window_tb --seed 1 +period_ns=$(SIM_PERIOD)

# The hashes of the files read stand beside the reports, so that the hand-off can tell
# whether the figures are those of its own netlists.
.PHONY: idle-power
idle-power: $(SIM_BUILD)/scan/cells.stamp $(TOP_FINAL)/dir_top.v $(POWER_BANK_NETLIST)
	@mkdir -p $(POWER_BUILD)
	@rm -f $(addprefix $(POWER_BUILD)/,idle_ratio.txt workload_power.txt idle_power.txt)
	sha256sum $(TOP_FINAL)/dir_top.v $(POWER_BANK_NETLIST) $(POWER_TOP_SPEF) $(POWER_BANK_SPEF) $(POWER_SDC) \
	  > $(POWER_BUILD)/inputs.sha256
	printf '%s\n' +incdir+tb $(POWER_BANK_NETLIST) $(TOP_FINAL)/dir_top.v sim/fakeram7_64x28.sv \
	  sim/fakeram_256x64.sv sim/fakeram7_64x256.sv model/dir_ref_pkg.sv tb/dir_tb.sv tests/power_window_tb.sv \
	  > $(POWER_BUILD)/files.f
	$(power_sim) +test=workload +from_ns=1e9 +to_ns=2e9 +vcd=none > $(POWER_BUILD)/workload_window.log 2>&1
	$(power_sim) +test=idle +from_ns=1e9 +to_ns=2e9 +vcd=none > $(POWER_BUILD)/idle_window.log 2>&1
	@window=$$(sed -nE 's/^([0-9.]+) ns cycle [0-9]+: [0-9]+ requests accepted in ([0-9]+) cycles.*/\1 \2/p' \
	    $(POWER_BUILD)/workload_window.log); \
	  test -n "$$window" || { echo "no workload window in the log"; exit 1; }; \
	  end=$$(echo $$window | cut -d' ' -f1); cycles=$$(echo $$window | cut -d' ' -f2); \
	  start=$$(python3 -c "print($$end - $$cycles * $(SIM_PERIOD))"); \
	  echo "workload window $$start to $$end ns"; \
	  $(power_sim) +test=workload +from_ns=$$start +to_ns=$$end +vcd=$(POWER_BUILD)/workload.vcd \
	    > $(POWER_BUILD)/workload.log 2>&1
	@start=$$(sed -nE 's/^FIGURE idle_start_ns ([0-9]+)$$/\1/p' $(POWER_BUILD)/idle_window.log); \
	  end=$$(sed -nE 's/^FIGURE idle_end_ns ([0-9]+)$$/\1/p' $(POWER_BUILD)/idle_window.log); \
	  test -n "$$start" -a -n "$$end" || { echo "no idle window in the log"; exit 1; }; \
	  echo "idle window $$start to $$end ns"; \
	  $(power_sim) +test=idle +from_ns=$$start +to_ns=$$end +vcd=$(POWER_BUILD)/idle.vcd \
	    > $(POWER_BUILD)/idle.log 2>&1
	@for window in workload idle; do \
	  PLATFORM_DIR=$(TOP_PLATFORM) BANK_NETLIST=$(POWER_BANK_NETLIST) TOP_NETLIST=$(TOP_FINAL)/dir_top.v \
	  SDC=$(POWER_SDC) TOP_SPEF=$(POWER_TOP_SPEF) BANK_SPEF=$(POWER_BANK_SPEF) \
	  VCD=$(POWER_BUILD)/$$window.vcd VCD_SCOPE=power_window_tb/bench/dut REPORT=$(POWER_BUILD)/$${window}_power.txt \
	  $(LAYPNR) -threads $(TOP_THREADS) -no_init -exit flow/flat/power.tcl > $(POWER_BUILD)/$${window}_power.log 2>&1 \
	  || { echo "power of the $$window window failed: $(POWER_BUILD)/$${window}_power.log"; exit 1; }; done
	@rm -f $(POWER_BUILD)/*.vcd
	@python3 tests/idle_ratio.py $(POWER_BUILD)/workload_power.txt $(POWER_BUILD)/idle_power.txt \
	  > $(POWER_BUILD)/idle_ratio.txt; status=$$?; cat $(POWER_BUILD)/idle_ratio.txt; exit $$status
