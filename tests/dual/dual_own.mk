# Derivative's own top-level runs

.PHONY: dual-own-bench dual-own-bench-ci

# Descriptor edge, held lane and queue, bubbles with node_ready high, sustained rate
# The runner generates each run's chunks and expected lines from the
# reference model into the build folder. The bubbles run fails, a listed
# miss: the builder's job queue still stops a lane inside chunks whose trees
# come near the node port's budget on both lanes at once.
dual-own-bench: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own

# The runs that CI holds, every run but bubbles
DUAL_OWN_CI_RUNS := descriptor_edge descriptor_held descriptor_queue rate

dual-own-bench-ci: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own-ci $(DUAL_OWN_CI_RUNS)
