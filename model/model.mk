# Protocol models, checked with rumur (Debian package rumur). Included by the
# top Makefile, or run from the repository root as make -f model/model.mk.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# Rules that each model checks. A variant turns one off and must then fail.
MESSAGE_RULES := FIX_VICTIM_CHOICE FIX_CLEAN_VICTIM FIX_EVICTING_LINE \
	FIX_CREDIT_RETRY FETCH_WAITS_FOR_VICTIM FILL_WAITS_FOR_VICTIM \
	CONTROLLER_ORDERS
PIPELINE_RULES := FIX_B4_BYPASS FIX_PENDING_AHEAD FIX_VICTIM_CHOICE FIX_PARK \
	FIX_SCOREBOARD FIX_VICTIM_BUFFER FIX_DISPLACED_WORD FIX_CLEAN_VICTIM \
	FIX_UPDATE_IN_FLIGHT FIX_EVICTING_LINE FIX_CREDIT_RETRY \
	FIX_FILL_CLOSES_CHAIN FIX_REPLAYS_GO_ON FIX_SKIP_WAITING
FAULT_RULES := FIX_ENTRY_CHECK FIX_TAG_CHECK

# A variant listed here must fail on the property named, not only somewhere
MODEL_EXPECT_pipeline-FIX_SKIP_WAITING := no line is evicted while an update of it waits behind a parked request

MODEL_RUNS := messages pipeline pipeline_faults
MESSAGE_VARIANTS := $(addprefix $(MODEL_BUILD)/variants/messages-,$(MESSAGE_RULES))
PIPELINE_VARIANTS := $(addprefix $(MODEL_BUILD)/variants/pipeline-,$(PIPELINE_RULES))
FAULT_VARIANTS := $(addprefix $(MODEL_BUILD)/variants/pipeline_faults-,$(FAULT_RULES))

.PHONY: model model-variants model-tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-tools $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))

model-variants: model-tools $(addsuffix .fail,$(MESSAGE_VARIANTS) $(PIPELINE_VARIANTS) $(FAULT_VARIANTS))

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "$(MODEL_CC) not found" >&2; exit 1; }

# Sources. The fault run injects one tag or entry error at the start and
# takes two requests, which keeps it within five minutes.
$(MODEL_BUILD)/messages.m: $(MODEL_DIR)/murphi/messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/murphi/pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline_faults.m: $(MODEL_DIR)/murphi/pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  FAULTS: false;/  FAULTS: true;/' -e 's/^  REQUESTS: 3;/  REQUESTS: 2;/' $< > $@
	grep -q '^  FAULTS: true;' $@
	grep -q '^  REQUESTS: 2;' $@

# variants, with a check that sed found the constant
$(addsuffix .m,$(MESSAGE_VARIANTS)): $(MODEL_BUILD)/variants/messages-%.m: $(MODEL_BUILD)/messages.m
	mkdir -p $(@D)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(addsuffix .m,$(PIPELINE_VARIANTS)): $(MODEL_BUILD)/variants/pipeline-%.m: $(MODEL_BUILD)/pipeline.m
	mkdir -p $(@D)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(addsuffix .m,$(FAULT_VARIANTS)): $(MODEL_BUILD)/variants/pipeline_faults-%.m: $(MODEL_BUILD)/pipeline_faults.m
	mkdir -p $(@D)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model passes when the verifier exits 0 and reports no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A 2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//' > $@
	@echo "$*: $$(cat $@)"

# A variant passes when the verifier finds the error that the rule prevents.
$(MODEL_BUILD)/variants/%.fail: $(MODEL_BUILD)/variants/%.verifier
	@if $< > $(MODEL_BUILD)/variants/$*.log 2>&1; then \
		echo "$*: no counterexample, so the rule is not needed at this size" >&2; exit 1; fi
	grep -q 'error(s) found' $(MODEL_BUILD)/variants/$*.log
	grep -A 2 'error trace for the error' $(MODEL_BUILD)/variants/$*.log | tail -n 1 | sed 's/^[[:space:]]*//' > $@.tmp
	$(if $(MODEL_EXPECT_$*),@grep -qF '"$(MODEL_EXPECT_$*)"' $@.tmp || { echo "$*: $$(cat $@.tmp) instead of \"$(MODEL_EXPECT_$*)\"" >&2; rm -f $@.tmp; exit 1; })
	mv $@.tmp $@
	@echo "$*: $$(cat $@)"
