# dir_top rebuilt on the bank with both changes: the frozen top's sources and scripts, run
# through the stages of tools/flow_top.mk into a folder of their own, on the views of
# tools/bank_views_eco2.mk and the bank's GDS

TOP_ECO2_BUILD ?= build/top_eco2
BANK_ECO2_BUILD ?= build/bank_eco2
FLAT_ECO2_BUILD ?= build/flat_eco2
POWER_ECO2_BUILD ?= build/power_eco2
SIM_ECO2_BUILD ?= build/sim_eco2

top_eco2_views := $(BANK_ECO2_BUILD)/views
top_eco2_bank_netlist := $(BANK_ECO2_BUILD)/final/dir_bank.v
top_eco2_vars = TOP_BUILD=$(TOP_ECO2_BUILD) \
  TOP_BANK_LEF=$(top_eco2_views)/dir_bank.lef TOP_BANK_LIB=$(top_eco2_views)/dir_bank_ss.lib \
  TOP_BANK_FAST_LIB=$(top_eco2_views)/dir_bank_ff.lib TOP_BANK_TYPICAL_LIB=$(top_eco2_views)/dir_bank_tt.lib \
  TOP_BANK_GDS=$(BANK_ECO2_BUILD)/final/dir_bank.gds

.PHONY: top-eco2-all top-eco2-ir flat-timing-eco2 idle-power-eco2 scan-shift-bank-eco2 scan-shift-top-eco2

# The top's GDS merge hashes the bank's GDS but does not ask for it, so the bank's GDS is
# named here. Otherwise a GDS left from before the bank's ECO would be merged.
top-eco2-all: bank-eco2-views $(BANK_ECO2_BUILD)/final/dir_bank.gds
	$(MAKE) $(top_eco2_vars) top-all

top-eco2-ir: top-eco2-all
	$(MAKE) $(top_eco2_vars) top-ir

# The bank's parasitics are the extraction that its models were timed on. The sign-off
# extracts the bank alike (the same file but for its date), so the flat runs need not wait
# for the bank's sign-off. They name the bank's SPEF by corner (SS.spef), hence the links.
flat-timing-eco2: top-eco2-all
	@mkdir -p $(FLAT_ECO2_BUILD)/bank_spef
	@for corner in ss ff; do \
	  ln -sfn $(abspath $(top_eco2_views))/dir_bank_$$corner.spef $(FLAT_ECO2_BUILD)/bank_spef/$$(echo $$corner | tr a-z A-Z).spef; done
	$(MAKE) $(top_eco2_vars) FLAT_BANK_NETLIST=$(top_eco2_bank_netlist) FLAT_BUILD=$(FLAT_ECO2_BUILD) \
	  FLAT_BANK_SPEF=$(FLAT_ECO2_BUILD)/bank_spef flat-timing

idle-power-eco2: top-eco2-all
	$(MAKE) $(top_eco2_vars) POWER_BANK_NETLIST=$(top_eco2_bank_netlist) POWER_BUILD=$(POWER_ECO2_BUILD) \
	  POWER_BANK_SPEF=$(top_eco2_views)/dir_bank_tt.spef SIM_BUILD=$(SIM_ECO2_BUILD) idle-power

# Every chain of the bank alone, the 17 registers spliced into chain 1 included
scan-shift-bank-eco2: $(top_eco2_bank_netlist)
	$(MAKE) SCAN_BANK_NETLIST=$(top_eco2_bank_netlist) SIM_BUILD=$(SIM_ECO2_BUILD) scan-shift

scan-shift-top-eco2: top-eco2-all
	$(MAKE) SCAN_TOP_NETLIST=$(TOP_ECO2_BUILD)/final/dir_top.v SCAN_BANK_NETLIST=$(top_eco2_bank_netlist) \
	  SIM_BUILD=$(SIM_ECO2_BUILD) scan-shift-top

# The hand-off set reads this top's files, and they get no rule of their own here, since
# the top's stages run with TOP_BUILD pointing at this folder would call this target
# again. The count of the ECO's changed instances comes first too.
handoff: top-eco2-all bank-eco2-changes
