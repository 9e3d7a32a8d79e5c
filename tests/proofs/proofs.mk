# Proofs that stand in for the lane's survivors 25 and 18

.PHONY: lane-survivor-proofs lane-survivor-proofs-selftest lane-survivor-bench lane-survivor-bench-selftest

PROOFS_DIR := $(TESTS_DIR)/proofs
PROOF_JOBS ?= 11
PROOF_LIMIT ?= 7200

# Every proof: the sorter's eight merge stages, the builder's keep arm and ID
# word, and the primitive packer; one thread each, PROOF_LIMIT seconds each
lane-survivor-proofs: $(DUAL_FILES)
	python3 tests/proofs/run.py --build $(PROOFS_DIR) --jobs $(PROOF_JOBS) --limit $(PROOF_LIMIT)

# Each proof on a copy of the RTL with a planted change must end in a counterexample
lane-survivor-proofs-selftest: $(DUAL_FILES)
	python3 tests/proofs/run.py --selftest --build $(PROOFS_DIR) --jobs $(PROOF_JOBS) --limit 1200

# The lane's testbench, every run in Verilator, with the sorter's no-gap check
# and the builder's advance check bound in
SURVIVOR_BENCH = python3 tests/lane/run.py --verilator --extra tests/proofs/sorter_gap_check.sv
SURVIVOR_RUN = +case=mixed +gap=30 +seed=1 +verilator+error+limit+1000

lane-survivor-bench: $(DUAL_FILES)
	$(SURVIVOR_BENCH) --build $(PROOFS_DIR)/bench

# Each check must report its own failure on a copy of the RTL with the
# planted change of its proof: a lone run let out before it is complete,
# and advance low at a chunk's last entry
lane-survivor-bench-selftest: $(DUAL_FILES)
	set -e; for pair in sorter_stage_3:sorter_gap_check builder_hold_arm:builder_advance_check; do \
	    proof=$${pair%%:*}; check=$${pair#*:}; work=$(PROOFS_DIR)/bench-selftest/$$proof; \
	    python3 tests/proofs/run.py --write-planted $$proof $$work; \
	    if $(SURVIVOR_BENCH) --rtl $$work/rtl --build $$work '$(SURVIVOR_RUN)'; then \
	        echo "lane-survivor-bench-selftest: $$proof's planted change passed the bench"; exit 1; fi; \
	    if ! grep -q "$$check:" $$work/*.log; then \
	        echo "lane-survivor-bench-selftest: $$check did not report $$proof's planted change"; exit 1; fi; \
	    echo "lane-survivor-bench-selftest: $$check reported $$proof's planted change"; \
	done
