# Derivative's own top-level runs

.PHONY: dual-own-bench dual-own-bench-ci dual-bubbles-trials dual-own-bubbles b1-own-capture 1g6-own-capture \
        capture-selftest

# Descriptor edge, held lane and queue, capture, bubbles with node_ready high, sustained rate
# The runner generates each run's chunks and expected lines from the
# reference model into the build folder. The bubbles and bubbles_records
# runs fail, listed misses: the builder's queues still stop a lane inside
# chunks whose trees come near the node port's budget on both lanes at once.
dual-own-bench: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own

# The runs that CI holds, every run but the two bubble runs
DUAL_OWN_CI_RUNS := descriptor_edge descriptor_held descriptor_queue capture capture_mix rate

dual-own-bench-ci: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own-ci $(DUAL_OWN_CI_RUNS)

# Both lanes near the port's budget: 127 to 134 lines, then 110 to 126
dual-own-bubbles: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own-bubbles \
	    bubbles bubbles_records

# Lane 0 alone, behind chunks whose first steps need two nodes of one
# parity, on the one-lane block's B1 RTL and on the speed grade
CAPTURE_RUNS := capture capture_mix

b1-own-capture: $(B1_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(B1_FILES) --build $(TESTS_DIR)/b1-own-capture $(CAPTURE_RUNS)

1g6-own-capture: $(G6_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(G6_FILES) --build $(TESTS_DIR)/1g6-own-capture $(CAPTURE_RUNS)

# The frozen one-lane RTL, whose capture ports take the even and the odd
# sets, must fail both capture runs
capture-selftest: rtl/files.f
	mkdir -p $(TESTS_DIR)/capture-selftest
	for run in $(CAPTURE_RUNS); do \
	    if $(TEST_ENV) python3 tests/dual/run.py --files rtl/files.f --build $(TESTS_DIR)/capture-selftest $$run \
	        > $(TESTS_DIR)/capture-selftest/$$run.log 2>&1; then \
	        cat $(TESTS_DIR)/capture-selftest/$$run.log; echo "capture-selftest: $$run passed on the frozen RTL"; exit 1; \
	    fi; \
	    grep -q "BENCH FAIL.*bubbles" $(TESTS_DIR)/capture-selftest/$$run.log || \
	        { cat $(TESTS_DIR)/capture-selftest/$$run.log; echo "capture-selftest: $$run failed without a bubble"; exit 1; }; \
	    grep "BUBBLES first" $(TESTS_DIR)/capture-selftest/$$run.log; \
	done
	@echo "capture-selftest: both capture runs fail on the frozen RTL, as they must"

# Trials behind the bubbles miss, outside CI: job queues of 8 to 12 entries,
# output queues of 8 to 32 lines and an arbiter that favours a lane near its
# hold, each on a copy of the derivative's RTL, and the job queue's
# synthesized area at 6 and 10 entries
dual-bubbles-trials: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/trials.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-trials \
	    --synthesize "$(SYNTHESIZE)" --liberty "$(LIBERTY)"
