# Proofs that three mutation survivors of the bank cannot be told apart from the golden
# bank at its ports (tests/proofs), solved by Yosys

PROOF_BUILD ?= build/proofs
PROOF_DESIGN ?= designs/dir_bank_800mhz.json
PROOF_THREADS ?= 4
PROOF_PYTHON ?= python3
PROOF_RUN = $(PROOF_PYTHON) tests/proofs/prove.py --design $(PROOF_DESIGN)

# The survivors: bit 1 of the tag stage's valid-bit bypass, whose register bit may
# then read 1 where the golden bank reads 0, and the from-chain park arm
PROOF_BYPASS_FLAG := 'b2_line_valid[1]=u_invariants.bypass_cleared'

# The third, a miss entry's victim-issued flag set by reset, differs from the
# golden bank only in reset, so it is compared from power-up. Each entry's flag
# may then read 1 until the entry's first allocation.
PROOF_ISSUED_FLAGS := $(foreach entry,0 1 2 3 4 5 6 7, \
  --flag 'miss_victim_issued[$(entry)]=u_invariants.unallocated[$(entry)]')

.PHONY: mutant-proofs mutant-proofs-selftest proof-tools

proof-tools:
	@command -v yosys > /dev/null || { echo "yosys not found"; exit 1; }
	@yosys -p 'help read_slang' > /dev/null 2>&1 || { echo "yosys lacks read_slang"; exit 1; }

# The golden bank's invariants come first, because every mutant proof assumes them
mutant-proofs: proof-tools source
	$(PROOF_RUN) invariants --build $(PROOF_BUILD)/invariants --threads $(PROOF_THREADS)
	$(PROOF_RUN) mutant --mutant bypass_bit1 --flag $(PROOF_BYPASS_FLAG) --build $(PROOF_BUILD)/bypass_bit1
	$(PROOF_RUN) mutant --mutant chain_park --build $(PROOF_BUILD)/chain_park
	$(PROOF_RUN) mutant --mutant victim_issued_reset --from-power-up $(PROOF_ISSUED_FLAGS) \
	  --build $(PROOF_BUILD)/victim_issued
	@echo "MUTANT PROOFS PASS"

# Each proof must fail on a bad input: the invariants on a bank whose fills leave
# their way invalid, and each mutant proof on a mutant beside it that does matter.
# The victim-issued survivor without its flags must fail too, which shows that
# the comparison from power-up reaches the reset values.
mutant-proofs-selftest: proof-tools source
	$(PROOF_RUN) invariants --mutant fill_invalid --expect-failure --build $(PROOF_BUILD)/bad_invariants \
	  --threads $(PROOF_THREADS)
	$(PROOF_RUN) mutant --mutant bypass_valid1 --flag $(PROOF_BYPASS_FLAG) --expect-failure \
	  --build $(PROOF_BUILD)/bad_bypass
	$(PROOF_RUN) mutant --mutant stop_park --expect-failure --build $(PROOF_BUILD)/bad_park
	$(PROOF_RUN) mutant --mutant victim_issued_kept --from-power-up $(PROOF_ISSUED_FLAGS) --expect-failure \
	  --build $(PROOF_BUILD)/bad_issued_kept
	$(PROOF_RUN) mutant --mutant victim_issued_reset --from-power-up --expect-failure \
	  --build $(PROOF_BUILD)/bad_issued_unflagged
	@echo "MUTANT PROOFS SELFTEST PASS"
