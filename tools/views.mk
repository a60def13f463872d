# Hand-off to chip integration: both levels, collected and derived into HANDOFF with a
# manifest of each file's hash and origin (laypnr, openroad, klayout)

HANDOFF ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff/dir_top
HANDOFF_THREADS ?= 4
HANDOFF_PLATFORM ?= $(BANK_PLATFORM)
LAYPNR ?= laypnr
OPENROAD ?= openroad

HANDOFF_BANK := $(HANDOFF)/bank
HANDOFF_TOP := $(HANDOFF)/top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Another release's set names its own levels, views, power run and constraints here
HANDOFF_BANK_BUILD ?= $(BANK_BUILD)
HANDOFF_BANK_VIEWS ?= $(HANDOFF_BANK_BUILD)/views_rcx
HANDOFF_LAYOUT_VIEWS ?= $(HANDOFF_BANK_BUILD)/views
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_POWER ?= $(POWER_BUILD)
HANDOFF_BANK_SDC ?= constraints/dir_bank.sdc
HANDOFF_TOP_SDC ?= constraints/dir_top.sdc

handoff_bank_final := $(HANDOFF_BANK_BUILD)/final
handoff_bank_db := $(handoff_bank_final)/dir_bank.odb
handoff_bank_def := $(handoff_bank_final)/dir_bank.def
handoff_bank_views := $(HANDOFF_BANK_VIEWS)
handoff_layout_views := $(HANDOFF_LAYOUT_VIEWS)
handoff_top_final := $(HANDOFF_TOP_BUILD)/final
handoff_top_gds := $(handoff_top_final)/dir_top.gds
handoff_top_def := $(handoff_top_final)/dir_top.def
handoff_power := $(HANDOFF_POWER)
handoff_bank_sdc_func := $(HANDOFF_BANK_SDC)
handoff_bank_sdc_shift := constraints/dir_bank_shift.sdc
handoff_top_sdc_func := $(HANDOFF_TOP_SDC)
handoff_top_sdc_shift := constraints/dir_top_shift.sdc
handoff_bank_models := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/dir_bank_$(corner).lib)
handoff_bank_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/dir_bank_$(corner).spef)
handoff_top_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/dir_top_$(corner).spef)

# Reports of this build behind figures.csv, copied into reports/
handoff_power_reports := idle_ratio.txt idle_power.txt workload_power.txt
handoff_reports := signoff.json power_inputs.sha256 $(handoff_power_reports)

handoff_bank_env = PLATFORM_DIR=$(HANDOFF_PLATFORM) LEVEL=bank DEF=$(handoff_bank_def) BANK_VT='$(BANK_VT)'
handoff_top_env = PLATFORM_DIR=$(HANDOFF_PLATFORM) LEVEL=top DEF=$(handoff_top_def) \
  BANK_LEF=$(HANDOFF_BANK)/dir_bank.lef BANK_LIB=$(HANDOFF_BANK)/dir_bank_ss.lib \
  BANK_TYPICAL_LIB=$(HANDOFF_BANK)/dir_bank_tt.lib BANK_FAST_LIB=$(HANDOFF_BANK)/dir_bank_ff.lib

handoff_items := \
  $(addprefix $(HANDOFF_BANK)/,dir_bank.lef dir_bank.v dir_bank.gds dir_bank_budgets.csv \
    $(foreach corner,$(HANDOFF_CORNERS),dir_bank_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),dir_bank_$(mode).sdc)) \
  $(handoff_bank_spefs) \
  $(addprefix $(HANDOFF_TOP)/,dir_top.gds dir_top_flat.gds dir_top.v \
    $(foreach mode,$(HANDOFF_MODES),dir_top_$(mode).sdc)) \
  $(handoff_top_spefs) \
  $(HANDOFF)/figures.csv $(addprefix $(HANDOFF)/reports/,$(handoff_reports) views_difference.txt)

.PHONY: handoff handoff-sdc-check
handoff: $(HANDOFF)/MANIFEST

# $(call handoff_laypnr,script,log,variables): one layout session
define handoff_laypnr
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "laypnr flow/handoff/$(1) > $(2)"
	@$(3) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/$(1) > $(2) 2>&1 \
	  || { tail -n 5 $(2); exit 1; }
endef

# $(call handoff_extract,log,variables,files): openroad's extraction of one level into
# each file, all of which are removed if the session fails
define handoff_extract
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "openroad flow/handoff/parasitics.tcl > $(1)"
	@PLATFORM_DIR=$(HANDOFF_PLATFORM) $(2) SPEF='$(3)' \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/parasitics.tcl > $(1) 2>&1 \
	  || { rm -f $(3); tail -n 5 $(1); exit 1; }
endef

# $(call handoff_standalone,files): a written SDC must source nothing and name no
# installation path, or it needs the sign-off's helper to be read
define handoff_standalone
	@status=0; for file in $(1); do \
	  test -s $$file || { echo "$$file: missing or empty"; status=1; continue; }; \
	  if grep -nE '^[^#]*\bsource\b|/opt/' $$file; then echo "$$file: not standalone"; status=1; fi; \
	  grep -q '^create_clock ' $$file || { echo "$$file: creates no clock"; status=1; }; \
	done; exit $$status
endef

# $(call handoff_same_timing,read,written back): the written SDC must time the level
# exactly as the constraints it was written from
define handoff_same_timing
	@cmp -s $(1) $(2) || { echo "timing differs between $(1) and $(2):"; diff $(1) $(2) | head -n 12; exit 1; }
endef

# $(handoff_copy): the last prerequisite into the target. A file that its stage writes
# beside its target (the abstract, a DEF, a netlist) comes after that target, which
# makes the stage run first.
define handoff_copy
	@mkdir -p $(@D)
	cp $(lastword $^) $@
endef

# Views, layouts and netlists as built. The bank's models and their SPEF are those that
# the top was built and signed off with (tools/flow_bank_views.mk), all of one extraction.
$(HANDOFF_BANK)/dir_bank.lef: $(handoff_bank_views)/dir_bank.lef
	$(handoff_copy)

$(HANDOFF_BANK)/dir_bank_%.lib: $(handoff_bank_views)/dir_bank_%.lib
	$(handoff_copy)

$(HANDOFF_BANK)/dir_bank_%.spef: $(handoff_bank_views)/dir_bank_%.spef
	$(handoff_copy)

$(HANDOFF_BANK)/dir_bank.v: $(handoff_bank_db) $(handoff_bank_final)/dir_bank.v
	$(handoff_copy)

$(HANDOFF_BANK)/dir_bank.gds: $(handoff_bank_final)/dir_bank.gds
	$(handoff_copy)

$(HANDOFF_TOP)/dir_top.v: $(handoff_top_gds) $(handoff_top_final)/dir_top.v
	$(handoff_copy)

$(HANDOFF_TOP)/dir_top_flat.gds: $(handoff_top_gds)
	$(handoff_copy)

# The top's own GDS, with dir_bank left empty for the bank's GDS, once the merged bank
# is found to be that bank
$(HANDOFF_TOP)/dir_top.gds: $(handoff_top_gds) $(handoff_bank_final)/dir_bank.gds flow/handoff/top_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "klayout top_gds.py > $(HANDOFF_LOGS)/top_gds.log"
	@FLAT=$< BANK=$(word 2,$^) GDS=$@ klayout -zz -r flow/handoff/top_gds.py > $(HANDOFF_LOGS)/top_gds.log 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF_LOGS)/top_gds.log; exit $$status

# The top's parasitics, openroad's extraction as the bank's, which agrees with the
# sign-off's where laypnr's own does not. The platform has one set of extraction rules, so
# the session writes the same extraction into the file of each corner.
$(handoff_top_spefs) &: $(handoff_top_gds) $(handoff_top_def) $(HANDOFF_BANK)/dir_bank.lef flow/handoff/parasitics.tcl
	$(call handoff_extract,$(HANDOFF_LOGS)/top_spef.log,LEVEL=top DEF=$(handoff_top_def) \
	  BANK_LEF=$(HANDOFF_BANK)/dir_bank.lef,$(handoff_top_spefs))

# Standalone constraints, one mode a session at every corner. The written file is read
# back in a session of its own, and both sessions must report the same slack.
$(HANDOFF_BANK)/dir_bank_%.sdc: $(handoff_bank_spefs) $(handoff_bank_sdc_func) $(handoff_bank_sdc_shift) \
                                 flow/handoff/design.tcl flow/handoff/constraints.tcl flow/bank/libraries.tcl
	$(call handoff_laypnr,constraints.tcl,$(HANDOFF_LOGS)/bank_$*.log,$(handoff_bank_env) \
	  SPEF_STEM=$(HANDOFF_BANK)/dir_bank SIGNOFF_MODE=$* SDC=$(handoff_bank_sdc_$*) \
	  SUMMARY=$(HANDOFF_LOGS)/bank_$*_read.txt WRITE_SDC=$@.new)
	$(call handoff_standalone,$@.new)
	$(call handoff_laypnr,constraints.tcl,$(HANDOFF_LOGS)/bank_$*_back.log,$(handoff_bank_env) \
	  SPEF_STEM=$(HANDOFF_BANK)/dir_bank SIGNOFF_MODE=$* SDC=$@.new SUMMARY=$(HANDOFF_LOGS)/bank_$*_back.txt)
	$(call handoff_same_timing,$(HANDOFF_LOGS)/bank_$*_read.txt,$(HANDOFF_LOGS)/bank_$*_back.txt)
	@head -n 3 $(HANDOFF_LOGS)/bank_$*_read.txt
	@mv $@.new $@

$(HANDOFF_TOP)/dir_top_%.sdc: $(handoff_top_spefs) $(handoff_bank_models) $(HANDOFF_BANK)/dir_bank.lef $(handoff_top_sdc_func) $(handoff_top_sdc_shift) \
                               flow/handoff/design.tcl flow/handoff/constraints.tcl flow/top/corners.tcl
	$(call handoff_laypnr,constraints.tcl,$(HANDOFF_LOGS)/top_$*.log,$(handoff_top_env) \
	  SPEF_STEM=$(HANDOFF_TOP)/dir_top SIGNOFF_MODE=$* SDC=$(handoff_top_sdc_$*) \
	  SUMMARY=$(HANDOFF_LOGS)/top_$*_read.txt WRITE_SDC=$@.new)
	$(call handoff_standalone,$@.new)
	$(call handoff_laypnr,constraints.tcl,$(HANDOFF_LOGS)/top_$*_back.log,$(handoff_top_env) \
	  SPEF_STEM=$(HANDOFF_TOP)/dir_top SIGNOFF_MODE=$* SDC=$@.new SUMMARY=$(HANDOFF_LOGS)/top_$*_back.txt)
	$(call handoff_same_timing,$(HANDOFF_LOGS)/top_$*_read.txt,$(HANDOFF_LOGS)/top_$*_back.txt)
	@head -n 3 $(HANDOFF_LOGS)/top_$*_read.txt
	@mv $@.new $@

# Any SDC, such as HANDOFF_SDC=FILE, through the same standalone check
HANDOFF_SDC ?= $(foreach level,bank top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/dir_$(level)_$(mode).sdc))
handoff-sdc-check:
	$(call handoff_standalone,$(HANDOFF_SDC))
	@echo "standalone: $(HANDOFF_SDC)"

# Port budgets of the bank, from its abstract and both modes' constraints
$(HANDOFF_BANK)/dir_bank_budgets.csv: $(HANDOFF_BANK)/dir_bank.lef \
                                       $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BANK)/dir_bank_$(mode).sdc) \
                                       flow/handoff/budgets.py
	python3 flow/handoff/budgets.py $< $@ $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_BANK)/dir_bank_$(mode).sdc)

# For information, the set's models against those that laypnr writes from its own
# extraction of the same database, the kind that the top of the late change was built on
handoff_layout_libs := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_layout_views)/dir_bank_$(corner).lib)

$(HANDOFF)/reports/views_difference.txt: $(handoff_bank_models) $(handoff_layout_libs) $(HANDOFF_BANK)/dir_bank_budgets.csv \
                                          $(HANDOFF_BANK)/dir_bank_func.sdc flow/handoff/compare_views.py
	@mkdir -p $(@D)
	python3 flow/handoff/compare_views.py --flow $(handoff_layout_views) --handoff $(HANDOFF_BANK) \
	  --budgets $(HANDOFF_BANK)/dir_bank_budgets.csv --sdc $(HANDOFF_BANK)/dir_bank_func.sdc \
	  --corners '$(HANDOFF_CORNERS)' $@.new
	@mv $@.new $@

# Hit latency and idle power of the design in the set, from the reports of the top's
# sign-off and of the idle-power run, each of which must have read the set's own files
$(HANDOFF)/figures.csv: $(HANDOFF_SIGNOFF)/report.json $(handoff_power)/inputs.sha256 \
                        $(addprefix $(handoff_power)/,$(handoff_power_reports)) \
                        $(HANDOFF_TOP)/dir_top.v $(HANDOFF_BANK)/dir_bank.v flow/handoff/figures.py
	@mkdir -p $(@D)
	python3 flow/handoff/figures.py $@.new --signoff $(HANDOFF_SIGNOFF)/report.json --def $(handoff_top_def) \
	  --power $(handoff_power) --netlists $(HANDOFF_TOP)/dir_top.v $(HANDOFF_BANK)/dir_bank.v
	@mv $@.new $@

# The top's sign-off must have read the set's bank models, abstract and GDS
$(HANDOFF)/reports/signoff.json: $(HANDOFF_SIGNOFF)/report.json $(handoff_bank_models) $(HANDOFF_BANK)/dir_bank.lef \
                                  $(HANDOFF_BANK)/dir_bank.gds
	@for file in $(wordlist 2,$(words $^),$^); do \
	  grep -q "\"$$(sha256sum $$file | cut -d' ' -f1)\"" $< || { echo "$<: the sign-off did not read $$file"; exit 1; }; done
	@echo "$<: the sign-off read the set's bank models, abstract and GDS"
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/reports/power_inputs.sha256: $(handoff_power)/inputs.sha256
	$(handoff_copy)

$(HANDOFF)/reports/%.txt: $(handoff_power)/%.txt
	$(handoff_copy)

# Manifest: every file with its hash and origin. A file in the folder that the list
# lacks, or the other way round, fails it; logs/ holds the sessions' logs and is left out.
# Every SPEF must name openroad as the program that wrote it, and its row names the
# program and version from the file's own header.
$(HANDOFF)/MANIFEST: $(handoff_items)
	@for spef in $(handoff_bank_spefs) $(handoff_top_spefs); do \
	  program=$$(head -n 12 $$spef | sed -nE 's/^\*PROGRAM "(.*)"$$/\1/p'); \
	  if [ "$$program" != OpenROAD ]; then echo "$$spef: written by '$$program', not by OpenROAD"; exit 1; fi; done
	@short() { sha256sum $$1 | cut -c1-16; }; \
	  extractor() { head -n 12 $(HANDOFF)/$$1 | sed -nE 's/^\*(PROGRAM|VERSION) "(.*)"$$/\2/p' | paste -sd' '; }; \
	  rules="extract_parasitics (flow/handoff/parasitics.tcl) with the platform's rcx_patterns.rules and cut resistances, one extraction for every corner"; \
	  row() { printf '%s\t%s\t%s\n' "$$1" "$$(sha256sum $(HANDOFF)/$$1 | cut -d' ' -f1)" "$$2"; }; \
	  bank_db="$(handoff_bank_db) (sha256 $$(short $(handoff_bank_db)))"; \
	  bank_def="$(handoff_bank_def) (sha256 $$(short $(handoff_bank_def)))"; \
	  top_def="$(handoff_top_def) (sha256 $$(short $(handoff_top_def)))"; \
	  top_gds="$(handoff_top_gds) (sha256 $$(short $(handoff_top_gds)))"; \
	  { printf 'file\tsha256\torigin\n'; \
	    row bank/dir_bank.lef "copy of $(handoff_bank_views)/dir_bank.lef, written from $$bank_db"; \
	    $(foreach corner,$(HANDOFF_CORNERS),row bank/dir_bank_$(corner).lib \
	      "copy of $(handoff_bank_views)/dir_bank_$(corner).lib, the model that the top was built and signed off with, written by laypnr flow/bank/views.tcl at $(corner) on $$bank_db, timed on bank/dir_bank_$(corner).spef (sha256 $$(short $(HANDOFF_BANK)/dir_bank_$(corner).spef))";) \
	    row bank/dir_bank.v "copy of $(handoff_bank_final)/dir_bank.v, beside $$bank_db"; \
	    row bank/dir_bank.gds "copy of $(handoff_bank_final)/dir_bank.gds, streamed from $$bank_def"; \
	    $(foreach corner,$(HANDOFF_CORNERS),row bank/dir_bank_$(corner).spef \
	      "copy of $(handoff_bank_views)/dir_bank_$(corner).spef, extracted from $$bank_def by $$(extractor bank/dir_bank_$(corner).spef) $$rules";) \
	    $(foreach mode,$(HANDOFF_MODES),row bank/dir_bank_$(mode).sdc \
	      "$(handoff_bank_sdc_$(mode)) read on $$bank_def and written out by flow/handoff/constraints.tcl";) \
	    row bank/dir_bank_budgets.csv "flow/handoff/budgets.py on bank/dir_bank.lef and the bank's SDC of each mode"; \
	    row top/dir_top.gds "$$top_gds with dir_bank emptied by flow/handoff/top_gds.py"; \
	    row top/dir_top_flat.gds "copy of $$top_gds, streamed from $$top_def, its bank checked against bank/dir_bank.gds by flow/handoff/top_gds.py"; \
	    row top/dir_top.v "copy of $(handoff_top_final)/dir_top.v, beside $$top_def"; \
	    $(foreach corner,$(HANDOFF_CORNERS),row top/dir_top_$(corner).spef \
	      "extracted from $$top_def by $$(extractor top/dir_top_$(corner).spef) $$rules";) \
	    $(foreach mode,$(HANDOFF_MODES),row top/dir_top_$(mode).sdc \
	      "$(handoff_top_sdc_$(mode)) read on $$top_def and written out by flow/handoff/constraints.tcl";) \
	    row reports/views_difference.txt "flow/handoff/compare_views.py on the bank's models of $(HANDOFF_CORNERS) against those that laypnr flow/bank/views.tcl writes from its own extraction of $$bank_db ($(handoff_layout_views)), for information, with bank/dir_bank_budgets.csv"; \
	    row figures.csv "flow/handoff/figures.py on the reports of this build (copied into reports/), each figure with its report"; \
	    row reports/signoff.json "copy of $(HANDOFF_SIGNOFF)/report.json, the sign-off run on $$top_def, which read bank/dir_bank.lef, bank/dir_bank.gds and the bank's models of $(HANDOFF_CORNERS)"; \
	    row reports/power_inputs.sha256 "copy of $(handoff_power)/inputs.sha256, the files that the idle-power run read"; \
	    $(foreach report,$(handoff_power_reports),row reports/$(report) "copy of $(handoff_power)/$(report), of the idle-power run";) \
	  } > $@.new
	@listed=$$(tail -n +2 $@.new | cut -f1 | sort); \
	  present=$$(cd $(HANDOFF) && find . -type f ! -path './logs/*' ! -name 'MANIFEST*' | sed 's|^\./||' | sort); \
	  if [ "$$listed" != "$$present" ]; then echo "the manifest and $(HANDOFF) differ:"; \
	    diff <(echo "$$listed") <(echo "$$present"); exit 1; fi
	@mv $@.new $@
	@echo "$(HANDOFF)/MANIFEST: $$(($$(wc -l < $@) - 1)) files"
