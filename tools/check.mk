# The steps that CI runs, in order: function with coverage (the 1 GHz grade's top too), the bank's flow through
# placement, equivalence of its placed netlist, early sign-off of both levels of both grades, floorplan targets

CHECK_OUT := build/ci
CHECK_BAD := $(CHECK_OUT)/bad_input

.PHONY: check check-tools check-function check-function-bank check-function-top check-function-1ghz \
  check-gates check-flow check-equiv check-early check-early-1ghz check-floorplan

check: check-tools check-function check-gates check-flow check-equiv check-early check-early-1ghz check-floorplan
	@echo "CHECK PASS"

check-tools:
	@for tool in gatesyn laypnr eqcheck poppy signoff verilator openroad yosys; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Testbench, line and branch coverage and mutants on the RTL, bank and top side by side,
# and the top of the 1 GHz grade, whose RTL has the grade's patch on top, with the bench at 1.0 ns
# The source copies are made first, one after the other: both function checks below read
# them, and two makes of one copy side by side would write into the same folder.
check-function:
	@mkdir -p $(CHECK_OUT)
	$(MAKE) g1-source > $(CHECK_OUT)/sources.log 2>&1 || { cat $(CHECK_OUT)/sources.log; exit 1; }
	$(MAKE) -j3 check-function-bank check-function-top check-function-1ghz

check-function-bank:
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/dir_bank.toml --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/bank_function > $(CHECK_OUT)/bank_function.log 2>&1; \
	  status=$$?; cat $(CHECK_OUT)/bank_function.log; exit $$status

check-function-top:
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/dir_top.toml --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/top_function > $(CHECK_OUT)/top_function.log 2>&1; \
	  status=$$?; cat $(CHECK_OUT)/top_function.log; exit $$status

check-function-1ghz:
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/dir_top_1ghz.toml --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/top_1ghz_function > $(CHECK_OUT)/top_1ghz_function.log 2>&1; \
	  status=$$?; cat $(CHECK_OUT)/top_1ghz_function.log; exit $$status

# Root clock gates closed while the design is idle, on the RTL
check-gates:
	$(MAKE) gate-idle SIM_BUILD=$(CHECK_OUT)/sim

# Synthesis, floorplan, grid, scan and placement of the bank, and its placed timing; the
# stages stop on an open supply (floorplan), an illegal placement (place) and on a
# constraint that matches nothing or an unconstrained endpoint (timing); the floorplan
# check below stops on a macro that overlaps another or leaves the die
check-flow:
	$(MAKE) bank-timing

check-equiv: check-flow
	$(MAKE) bank-equiv

check-early: check-flow
	$(MAKE) top-synth
	signoff run signoff/dir_bank.toml --early $(BANK_BUILD)/3_place.def --out $(CHECK_OUT)/bank_early
	signoff run signoff/dir_top.toml --early $(TOP_BUILD)/synth/dir_top.v --out $(CHECK_OUT)/top_early

# The 1 GHz grade: the bank's flow through placement, then early sign-off of both levels
check-early-1ghz: check-function
	$(MAKE) bank-1ghz-place top-1ghz-synth
	signoff run signoff/dir_bank_1ghz.toml --early $(G1_BANK_BUILD)/3_place.def --out $(CHECK_OUT)/bank_1ghz_early
	signoff run signoff/dir_top_1ghz.toml --early $(G1_TOP_BUILD)/synth/dir_top.v --out $(CHECK_OUT)/top_1ghz_early

# The floorplan check must pass on the placed bank and fail on a copy with a turned tag
# macro and a tracker pin moved to the east edge
check-floorplan: check-flow
	python3 tests/check_floorplan.py flow/bank/targets.toml $(BANK_BUILD)/2_floorplan.def $(BANK_BUILD)/3_place.def
	@mkdir -p $(CHECK_BAD)
	sed -E '/^    - g_tag\\\[0\\\]/s/ FN ;$$/ N ;/' $(BANK_BUILD)/3_place.def > $(CHECK_BAD)/turned_macro.def
	@cmp -s $(BANK_BUILD)/3_place.def $(CHECK_BAD)/turned_macro.def && { echo "bad input not made"; exit 1; } || true
	@if python3 tests/check_floorplan.py flow/bank/targets.toml $(BANK_BUILD)/2_floorplan.def \
	    $(CHECK_BAD)/turned_macro.def > $(CHECK_BAD)/turned_macro.log; then \
	  echo "floorplan check passed a turned tag macro"; exit 1; fi
	@grep -q "orientation R0" $(CHECK_BAD)/turned_macro.log && echo "floorplan check fails on a turned tag macro, as it must"
	sed -E '0,/NEW M5 120 \+ SHAPE STRIPE \( ([0-9]+) 0 \)/s//NEW M5 120 + SHAPE STRIPE ( \1 -20 )/' \
	  $(BANK_BUILD)/3_place.def > $(CHECK_BAD)/strap_out.def
	@cmp -s $(BANK_BUILD)/3_place.def $(CHECK_BAD)/strap_out.def && { echo "bad input not made"; exit 1; } || true
	@if python3 tests/check_floorplan.py flow/bank/targets.toml $(BANK_BUILD)/2_floorplan.def \
	    $(CHECK_BAD)/strap_out.def > $(CHECK_BAD)/strap_out.log; then \
	  echo "floorplan check passed a strap outside the outline"; exit 1; fi
	@grep -q "^FAIL 1 of .* special-net wire shapes pass the die" $(CHECK_BAD)/strap_out.log && \
	  echo "floorplan check fails on a strap outside the outline, as it must"

# The bank's abstract inside its outline, after the views are written; a copy with the
# clock pin 20 nm past the south edge must fail
.PHONY: check-outline
check-outline: bank-views
	python3 tests/check_floorplan.py flow/bank/targets.toml $(BANK_BUILD)/2_floorplan.def $(BANK_BUILD)/3_place.def \
	  --abstract $(BANK_VIEWS)/dir_bank.lef
	@mkdir -p $(CHECK_BAD)
	sed -E '/^  PIN core_clk$$/,/^  END core_clk$$/s/RECT  ([0-9.]+) 0 /RECT  \1 -0.02 /' \
	  $(BANK_VIEWS)/dir_bank.lef > $(CHECK_BAD)/pin_out.lef
	@cmp -s $(BANK_VIEWS)/dir_bank.lef $(CHECK_BAD)/pin_out.lef && { echo "bad input not made"; exit 1; } || true
	@if python3 tests/check_floorplan.py flow/bank/targets.toml $(BANK_BUILD)/2_floorplan.def \
	    $(BANK_BUILD)/3_place.def --abstract $(CHECK_BAD)/pin_out.lef > $(CHECK_BAD)/outline.log; then \
	  echo "floorplan check passed an abstract pin outside the outline"; exit 1; fi
	@grep -q "^FAIL 1 of .* PIN rectangles of dir_bank pass SIZE" $(CHECK_BAD)/outline.log && \
	  echo "floorplan check fails on an abstract pin outside the outline, as it must"
