# Sequential proofs of the speed grade's units against the one-lane block's units

.PHONY: 1g6-proofs 1g6-proofs-selftest

G6_PROOFS_DIR ?= $(G6_DIR)/proofs
G6_PROOF_JOBS ?= 2
G6_PROOF_LIMIT ?= 3600

# Every proof, one thread each and G6_PROOF_LIMIT seconds each; a proof
# without a verdict fails the target
1g6-proofs: $(G6_FILES) rtl/files.f
	python3 tests/proofs/1g6/run.py --rtl $(G6_RTL) --released rtl --build $(G6_PROOFS_DIR) \
	    --jobs $(G6_PROOF_JOBS) --limit $(G6_PROOF_LIMIT)

# Each planted change in the speed grade's copy must end in a counterexample
1g6-proofs-selftest: $(G6_FILES) rtl/files.f
	python3 tests/proofs/1g6/run.py --selftest --rtl $(G6_RTL) --released rtl --build $(G6_PROOFS_DIR) \
	    --jobs $(G6_PROOF_JOBS) --limit $(G6_PROOF_LIMIT)

# Register-matched equivalence of the units that move no register
# The quantizer and the lane keep every register with its next-state
# function, so each is compared with the released unit register by
# register, its submodules as cells at their pins.
.PHONY: 1g6-register-equivalence 1g6-register-equivalence-selftest

1g6-register-equivalence: $(G6_FILES)
	python3 tests/proofs/1g6/register_equivalence.py --rtl $(G6_RTL) --build $(G6_PROOFS_DIR)/registers

1g6-register-equivalence-selftest: $(G6_FILES)
	python3 tests/proofs/1g6/register_equivalence.py --selftest --rtl $(G6_RTL) --build $(G6_PROOFS_DIR)/registers
