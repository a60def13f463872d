# dir_bank equivalence: the placed netlist against the RTL, by eqcheck

BANK_BUILD ?= build/bank
EQUIV_BANK := $(BANK_BUILD)/equiv
EQUIV_DB ?= $(BANK_BUILD)/3_place.odb
EQUIV_INPUTS := $(EQUIV_BANK)/inputs
EQUIV_BUDGET ?= 300
EQUIV_THREADS ?= 4
EQUIV_MACROS := fakeram7_64x28 fakeram_256x64
EQCHECK ?= eqcheck
GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Run alone (make -f tools/equiv.mk), it brings in the bank flow's settings and rules
ifeq ($(words $(MAKEFILE_LIST)),1)
include tools/flow_bank.mk tools/source.mk
endif

equiv_stage := $(basename $(notdir $(EQUIV_DB)))
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# Cell libraries of the flow's thresholds, with RVT for the clock gate wrapper, and the macros,
# which are compared at their pins
equiv_lib_dir = $(BANK_PLATFORM)/lib/NLDM
equiv_liberty = $(foreach flavour,$(sort $(BANK_VT) R),$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(equiv_lib_dir)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib*))) \
                $(foreach macro,$(EQUIV_MACROS),$(equiv_lib_dir)/$(macro).lib)
equiv_quoted = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach word,$(1),'$(word)')))

# Every clock of the constraints
equiv_clocks = $(shell sed -n 's/^ *create_clock .*\[get_ports  *{*\([A-Za-z0-9_]*\)}* *\].*/\1/p' $(BANK_SDC))

.PHONY: bank-equiv bank-equiv-selftest equiv-force

# Sources, by content
$(EQUIV_BANK)/sources.stamp: equiv-force
	$(if $(BANK_RTL),,$(error BANK_RTL names no sources: include tools/flow_bank.mk too))
	@mkdir -p $(@D)
	@sha256sum $(BANK_RTL) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Synthesis with its stages
# The flow's own rule runs in a folder of ours, with the synthesis script wrapped so that it
# also writes the inner stages, which eqcheck needs as hints. It runs again whenever the
# sources or the flow's netlist change.
$(EQUIV_INPUTS)/stages/hints.lec: $(EQUIV_BANK)/sources.stamp $(BANK_BUILD)/synth/dir_bank.v tools/synth_stages.tcl
	@rm -f $(EQUIV_BANK)/synthesis/synth/synth.stamp
	@$(MAKE) --no-print-directory -f tools/flow_bank.mk -f tools/source.mk BANK_BUILD=$(EQUIV_BANK)/synthesis \
	  GATESYN='$(GATESYN) tools/synth_stages.tcl $(EQUIV_INPUTS)/stages' $(EQUIV_BANK)/synthesis/synth/dir_bank.v
	@test -f $@ || { echo "synthesis wrote no stages to $(@D)"; exit 1; }

# Reference
# The parameters are those that the synthesis script recorded. The job takes an x of the
# reference as any value, which would also let an undriven or three-state net of the RTL
# pass unseen, so these stop the check.
$(EQUIV_INPUTS)/reference.v: $(EQUIV_INPUTS)/stages/hints.lec
	@mkdir -p $(@D)
	@echo "gatesyn ref dir_bank > $(EQUIV_BANK)/reference.log"
	@$(GATESYN) ref --top dir_bank --threads $(EQUIV_THREADS) \
	  $(addprefix -G ,$(shell sed -n 's/^parameters //p' $(EQUIV_BANK)/synthesis/synth/synth_counts.txt)) \
	  $(addprefix --lib ,$(equiv_liberty)) --remove-port scan_out \
	  --findings $(EQUIV_BANK)/reference_findings.txt -o $@ $(BANK_RTL) > $(EQUIV_BANK)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_BANK)/reference.log; rm -f $@; exit 1; }
	@echo "reference findings:" $$(cut -d' ' -f1 $(EQUIV_BANK)/reference_findings.txt \
	  | grep -vxE 'wire|memory|module|file' | sort | uniq -c)
	@if grep -E '^(undriven|z) ' $(EQUIV_BANK)/reference_findings.txt; then \
	  echo "the RTL has undriven or three-state nets"; rm -f $@; exit 1; fi

# Netlist of the database, the placed one unless EQUIV_DB names another
$(EQUIV_BANK)/$(equiv_stage).v: $(EQUIV_DB) flow/bank/netlist.tcl
	@mkdir -p $(@D)
	@echo "laypnr flow/bank/netlist.tcl > $(EQUIV_BANK)/netlist.log"
	@DB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -threads $(EQUIV_THREADS) -no_init -exit flow/bank/netlist.tcl \
	  > $(EQUIV_BANK)/netlist.log 2>&1 || { tail -n 20 $(EQUIV_BANK)/netlist.log; rm -f $@; exit 1; }

# The RTL ties the scan outputs low and the chains drive them, so they are plain wires in the
# copy that is checked.
$(EQUIV_INPUTS)/$(equiv_stage).v: $(EQUIV_BANK)/$(equiv_stage).v
	@mkdir -p $(@D)
	@sed -E -e '/^ *scan_out,$$/d' -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?scan_out;/\1wire \2scan_out;/' $< > $@
	@if grep -qE '^ *(output .*scan_out;|scan_out\))' $@; then \
	  echo "scan_out is still a port of $@"; rm -f $@; exit 1; fi

# $(call equiv_job,name,netlist): a job file from the template
define equiv_job
	@sed -e "s|@NETLIST@|$(2)|" -e "s|@NAME@|$(1)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@CLOCKS@|$(call equiv_quoted,$(equiv_clocks))|" \
	  -e "s|@LIBERTY@|$(call equiv_quoted,$(equiv_liberty))|" tools/equiv_bank.yaml > $(EQUIV_BANK)/$(1).yaml
endef

# $(call equiv_run,name): eqcheck in the real folder, since it refuses a path through a link
# and inputs beside the job. It leaves the exit code in status and a line in name.result. A run
# that outlives its budget by two minutes is stopped and counts as no answer.
define equiv_run
cd $$(realpath $(EQUIV_BANK)) || exit 1; start=$$(date +%s); \
timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -o 'Verdict: .*' $(1).out | tail -n 1 | cut -c1-160); \
echo "eqcheck --config $(1).yaml: exit $$status in $$seconds s, $${verdict:-no verdict}" | tee $(1).result
endef

# Check
bank-equiv: $(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/$(equiv_stage).v
	$(if $(equiv_clocks),,$(error no create_clock on a port in $(BANK_SDC)))
	@if ! cmp -s $(EQUIV_BANK)/synthesis/synth/dir_bank.v $(BANK_BUILD)/synth/dir_bank.v; then \
	  echo "$(BANK_BUILD)/synth/dir_bank.v is not the synthesis of the current sources: place the bank again"; \
	  exit 1; fi
	$(call equiv_job,$(equiv_stage),$(equiv_stage).v)
	@$(call equiv_run,$(equiv_stage)); \
	  if [ $$status != 0 ]; then echo "EQUIVALENCE FAIL, see $(EQUIV_BANK)/$(equiv_stage).out"; exit 1; fi; \
	  echo "EQUIVALENCE PASS"

# The check must find one AND gate of the netlist turned into an OR gate.
bank-equiv-selftest: $(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/$(equiv_stage).v
	@sed -E '0,/^( *)AND2x2_ASAP7_75t_([A-Z]+) /s//\1OR2x2_ASAP7_75t_\2 /' $(EQUIV_INPUTS)/$(equiv_stage).v \
	  > $(EQUIV_INPUTS)/$(equiv_stage)_altered.v
	@diff $(EQUIV_INPUTS)/$(equiv_stage).v $(EQUIV_INPUTS)/$(equiv_stage)_altered.v | grep '^[<>]' \
	  || { echo "no AND2 gate to alter"; exit 1; }
	$(call equiv_job,$(equiv_stage)_altered,$(equiv_stage)_altered.v)
	@$(call equiv_run,$(equiv_stage)_altered); \
	  if [ $$status = 1 ]; then echo "SELFTEST PASS: the altered netlist is not equivalent"; \
	  else echo "SELFTEST FAIL: eqcheck gave $$status, not 1, on the altered netlist"; exit 1; fi

equiv-force:
