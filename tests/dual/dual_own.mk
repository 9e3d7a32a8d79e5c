# Derivative's own top-level runs

.PHONY: dual-own-bench dual-own-bench-ci dual-own-bubbles own-capture 1g6-own-capture \
        capture-selftest jobs-selftest encoder-waiting-selftest

# Descriptor edge, held lane and queue, capture, job queue, waiting node boxes, bubbles with node_ready high, sustained rate
# The runner generates each run's chunks and expected lines from the
# reference model into the build folder.
dual-own-bench: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own

# The runs that CI holds, every run
DUAL_OWN_CI_RUNS := descriptor_edge descriptor_held descriptor_queue bubbles bubbles_records bubbles_burst capture capture_mix jobs \
    jobs_held encoder_waiting rate

dual-own-bench-ci: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own-ci $(DUAL_OWN_CI_RUNS)

# Both lanes near the port's budget: 127 to 134 lines, then 110 to 126
dual-own-bubbles: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-own-bubbles \
	    bubbles bubbles_records

# Lane 0 alone: chunks whose first steps need two nodes of one parity
# (capture, capture_mix), chunks whose top nodes close as the next chunk
# starts (jobs), dense trees behind a node port held off at random, so
# that the job queue fills (jobs_held), and nodes whose own box writes wait
# behind leaf writes (encoder_waiting), on the one-lane RTL and on the
# speed grade
CAPTURE_RUNS := capture capture_mix jobs jobs_held encoder_waiting

own-capture: rtl/files.f
	$(TEST_ENV) python3 tests/dual/run.py --files rtl/files.f --build $(TESTS_DIR)/own-capture $(CAPTURE_RUNS)

1g6-own-capture: $(G6_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(G6_FILES) --build $(TESTS_DIR)/1g6-own-capture $(CAPTURE_RUNS)

# Copy the one-lane RTL into $(1) with the patch $(2) applied
define selftest_rtl
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp rtl/*.sv $(1)/rtl/
	patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -p1 -d $(1)/rtl < $(2) > $(1)/patch.log 2>&1 \
	    || { cat $(1)/patch.log; exit 1; }
	if grep -E 'offset|fuzz' $(1)/patch.log; then exit 1; fi
	sed -e 's|^rtl/|$(abspath $(1))/rtl/|' rtl/files.f > $(1)/rtl/files.f
endef

# Each named run must fail with a bubble on the RTL of $(1)
define selftest_runs
	for run in $(2); do \
	    if $(TEST_ENV) python3 tests/dual/run.py --files $(1)/rtl/files.f --build $(1)/runs $$run \
	        > $(1)/$$run.log 2>&1; then \
	        cat $(1)/$$run.log; echo "$@: $$run passed on the copy"; exit 1; \
	    fi; \
	    grep -q "BENCH FAIL.*bubbles" $(1)/$$run.log || \
	        { cat $(1)/$$run.log; echo "$@: $$run failed without a bubble"; exit 1; }; \
	    grep "BUBBLES first" $(1)/$$run.log; \
	done
endef

# The released capture ports, which take the even and the odd sets, must
# fail both capture runs
capture-selftest: rtl/files.f $(wildcard rtl/*.sv) tests/dual/selftest/capture_ports.patch
	$(call selftest_rtl,$(TESTS_DIR)/capture-selftest,tests/dual/selftest/capture_ports.patch)
	$(call selftest_runs,$(TESTS_DIR)/capture-selftest,capture capture_mix)
	@echo "capture-selftest: both capture runs fail with the released capture ports, as they must"

# The released job queue of six entries must fail the jobs run
jobs-selftest: rtl/files.f $(wildcard rtl/*.sv) tests/dual/selftest/job_depth.patch
	$(call selftest_rtl,$(TESTS_DIR)/jobs-selftest,tests/dual/selftest/job_depth.patch)
	$(call selftest_runs,$(TESTS_DIR)/jobs-selftest,jobs)
	@echo "jobs-selftest: the jobs run fails with six job entries, as it must"

# Each named run must fail on a line that differs from the reference model's
# on the RTL of $(1)
define selftest_line_runs
	for run in $(2); do \
	    if $(TEST_ENV) python3 tests/dual/run.py --files $(1)/rtl/files.f --build $(1)/runs $$run \
	        > $(1)/$$run.log 2>&1; then \
	        cat $(1)/$$run.log; echo "$@: $$run passed on the copy"; exit 1; \
	    fi; \
	    grep -q "BENCH FAIL edge [0-9]*: line [0-9]* of build [0-9]* at [0-9a-f]*: word [0-9]* is" $(1)/$$run.log || \
	        { cat $(1)/$$run.log; echo "$@: $$run failed without a line mismatch"; exit 1; }; \
	    grep "BENCH FAIL" $(1)/$$run.log; \
	done
endef

# An encoder whose node box may replace a waiting box before that box is
# written must fail the encoder_waiting run
encoder-waiting-selftest: rtl/files.f $(wildcard rtl/*.sv) tests/dual/selftest/encoder_waiting.patch
	$(call selftest_rtl,$(TESTS_DIR)/encoder-waiting-selftest,tests/dual/selftest/encoder_waiting.patch)
	$(call selftest_line_runs,$(TESTS_DIR)/encoder-waiting-selftest,encoder_waiting)
	@echo "encoder-waiting-selftest: the encoder_waiting run fails when a node box replaces a waiting box, as it must"
