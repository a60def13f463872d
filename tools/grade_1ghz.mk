# The 1 GHz speed grade (release 1.4): dir_bank_1ghz and dir_top_1ghz, built by the rules of
# tools/flow_bank.mk and tools/flow_top.mk (gatesyn and laypnr) into folders of their own,
# from the patched sources of tools/source.mk with the grade's own patch on top, and the
# grade's constraints.

G1_BANK_BUILD ?= build/bank_1ghz
G1_TOP_BUILD ?= build/top_1ghz
G1_BANK_SDC ?= constraints/dir_bank_1ghz.sdc
G1_TOP_SDC ?= constraints/dir_top_1ghz.sdc

# The grade's sources: the 800 MHz copy with the grade's own RTL patch on top. The copy is
# replaced only when its content differs.
G1_BUILD ?= build/grade_1ghz
G1_PATCH ?= grade/1ghz.patch
G1_SRC := $(G1_BUILD)/src

.PHONY: g1-source
g1-source: source
	$(call source_copy,$(G1_SRC),$(G1_PATCH),$(SOURCE_SRC)/)

# The bank's sources in the grade's copy, in the order of the 800 MHz bank's list
g1_bank_rtl = $(G1_SRC)/rtl/bank_pkg.sv $(filter-out $(G1_SRC)/rtl/bank_pkg.sv,$(sort $(wildcard $(G1_SRC)/rtl/bank_*.sv))) \
  $(G1_SRC)/rtl/dir_bank.sv $(G1_SRC)/rtl/sram_tag.sv $(G1_SRC)/rtl/sram_data.sv $(G1_SRC)/rtl/clock_gate.sv
g1_bank_vars = BANK_BUILD=$(G1_BANK_BUILD) BANK_SDC=$(G1_BANK_SDC) BANK_FLOW=flow/bank_1ghz BANK_FLOW_EXTRA='flow/bank/floorplan.tcl flow/bank/place.tcl' BANK_RTL='$(g1_bank_rtl)'

# The bank's views for the top, all on one OpenROAD extraction (bank-1ghz-views)
g1_views := $(G1_BANK_BUILD)/views_rcx
g1_bank_netlist := $(G1_BANK_BUILD)/final/dir_bank.v
g1_top_rtl = $(G1_SRC)/rtl/bank_pkg.sv $(G1_SRC)/rtl/dir_top.sv $(sort $(wildcard $(G1_SRC)/rtl/top_*.sv)) \
  $(G1_SRC)/rtl/clock_gate.sv $(G1_SRC)/rtl/sram_line.sv $(sort $(wildcard $(G1_SRC)/rtl/sync_*.sv))
g1_top_vars = TOP_BUILD=$(G1_TOP_BUILD) TOP_SDC=$(G1_TOP_SDC) TOP_FLOW=flow/top_1ghz TOP_RTL='$(g1_top_rtl)' \
  TOP_FLOW_EXTRA='flow/top/slow_corner.tcl flow/top/corners.tcl flow/top/pdn.tcl flow/top_1ghz/slvt.tcl' \
  TOP_TRIM=flow/top_1ghz/trim.tcl TOP_SIGNOFF=signoff/dir_top_1ghz.toml TOP_LIMITS=signoff/dir_top_1ghz.limits.toml \
  TOP_BANK_RTL='$(filter-out $(G1_SRC)/rtl/clock_gate.sv,$(g1_bank_rtl))' \
  TOP_BANK_LEF=$(g1_views)/dir_bank.lef TOP_BANK_LIB=$(g1_views)/dir_bank_ss.lib \
  TOP_BANK_FAST_LIB=$(g1_views)/dir_bank_ff.lib TOP_BANK_TYPICAL_LIB=$(g1_views)/dir_bank_tt.lib \
  TOP_BANK_GDS=$(G1_BANK_BUILD)/final/dir_bank.gds


# The bank's stages in its own folder; make bank-1ghz-STAGE runs the 800 MHz rule bank-STAGE
bank-1ghz-%: g1-source
	$(MAKE) $(g1_bank_vars) bank-$*

# The top's stages on the 1 GHz bank's views; synthesis reads the bank as a black box only
top-1ghz-synth: g1-source
	$(MAKE) $(g1_top_vars) top-synth

top-1ghz-%: g1-source bank-1ghz-views
	$(MAKE) $(g1_top_vars) top-$*
