# Derivative's own top-level runs

.PHONY: dual-own-bench dual-own-bench-ci dual-bubbles-trials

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

# Trials behind the bubbles miss, outside CI: job queues of 7 to 10 entries
# and an arbiter that favours a lane near its hold, each on a copy of the
# derivative's RTL, and the job queue's synthesized area at 6 and 10 entries
dual-bubbles-trials: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/trials.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-trials \
	    --synthesize "$(SYNTHESIZE)" --liberty "$(LIBERTY)"
