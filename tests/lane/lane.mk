# Lane testbench

.PHONY: lane-bench lane-bench-verilator

LANE_BENCH_DIR := $(TESTS_DIR)/lane-bench
LANE_BENCH = $(TEST_ENV) python3 tests/lane/run.py

# Every run of the lane's own testbench in the simulator
# The runs are those of the lane's sign-off configuration.
lane-bench: $(DUAL_FILES)
	$(LANE_BENCH) --build $(LANE_BENCH_DIR)

# The same runs in Verilator, as sign-off builds them, and from a random start
lane-bench-verilator: $(DUAL_FILES)
	$(LANE_BENCH) --verilator --build $(LANE_BENCH_DIR)/verilator
	$(LANE_BENCH) --verilator --random-start 1 --build $(LANE_BENCH_DIR)/random-start
