# dir_top rebuilt on the ECO'd bank: its Liberty is rewritten by the ECO and its LEF is
# the frozen one. The top's own sources and scripts are those of the frozen top, so this
# runs the same stages (tools/flow_top.mk) into a folder of its own.

TOP_ECO_BUILD ?= build/top_eco
BANK_ECO_BUILD ?= build/bank_eco
FLAT_ECO_BUILD ?= build/flat_eco
POWER_ECO_BUILD ?= build/power_eco

top_eco_vars = TOP_BUILD=$(TOP_ECO_BUILD) \
  TOP_BANK_LEF=$(BANK_ECO_BUILD)/views/dir_bank.lef TOP_BANK_LIB=$(BANK_ECO_BUILD)/views/dir_bank_ss.lib \
  TOP_BANK_FAST_LIB=$(BANK_ECO_BUILD)/views/dir_bank_ff.lib TOP_BANK_TYPICAL_LIB=$(BANK_ECO_BUILD)/views/dir_bank_tt.lib \
  TOP_BANK_GDS=$(BANK_ECO_BUILD)/final/dir_bank.gds

.PHONY: top-eco-all top-eco-ir flat-timing-eco idle-power-eco scan-shift-top-eco

# The bank's ECO stages come first, so that the top's stamps see its views
top-eco-all: bank-eco-views
	$(MAKE) $(top_eco_vars) top-all

top-eco-ir: top-eco-all
	$(MAKE) $(top_eco_vars) top-ir

# The ECO'd bank's netlist is named alone: with BANK_BUILD pointed at the ECO's folder, the
# bank's own stages would rebuild the frozen bank into it over the ECO'd database.
flat-timing-eco: top-eco-all
	$(MAKE) $(top_eco_vars) FLAT_BANK_NETLIST=$(BANK_ECO_BUILD)/final/dir_bank.v FLAT_BUILD=$(FLAT_ECO_BUILD) \
	  FLAT_BANK_SPEF=build/signoff/dir_bank-eco/parasitics flat-timing

idle-power-eco: top-eco-all
	$(MAKE) $(top_eco_vars) POWER_BANK_NETLIST=$(BANK_ECO_BUILD)/final/dir_bank.v POWER_BUILD=$(POWER_ECO_BUILD) \
	  POWER_BANK_SPEF=build/signoff/dir_bank-eco/parasitics/TT.spef idle-power

scan-shift-top-eco: top-eco-all
	$(MAKE) SCAN_TOP_NETLIST=$(TOP_ECO_BUILD)/final/dir_top.v SCAN_BANK_NETLIST=$(BANK_ECO_BUILD)/final/dir_bank.v \
	  SIM_BUILD=build/sim_eco scan-shift-top
