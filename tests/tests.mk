# Testbench and unit test targets

.PHONY: bench-rtl unit unit-arbiter unit-regs unit-quantizer unit-sorter unit-builder smoke two-lane two-lane-all \
        unit-line-refusal unit-line-refusal-released

TESTS_DIR ?= $(BUILD)/tests

# Pass the simulator command on, so that the runners need not ask make again
TEST_ENV = AMLA_SIMULATE="$(SIMULATE)"

# Every top-level testbench run in Verilator
# The model is compiled at -O0 by default, which builds in a fraction of the
# time and still runs every case in seconds. Give BENCH_OPTIONS= for the
# optimised build.
BENCH_OPTIONS ?= --quick-build

bench-rtl:
	$(TEST_ENV) python3 tests/run_bench.py --build $(TESTS_DIR)/bench $(BENCH_OPTIONS)

# Unit testbenches
unit: unit-arbiter unit-regs unit-quantizer unit-sorter unit-builder smoke

unit-arbiter:
	$(TEST_ENV) AMLA_BUILD=$(TESTS_DIR)/unit/amla_node_arbiter python3 tests/unit/amla_node_arbiter/run.py

unit-regs:
	$(TEST_ENV) AMLA_BUILD=$(TESTS_DIR)/unit/amla_regs python3 tests/unit/amla_regs/run.py

unit-quantizer:
	$(TEST_ENV) AMLA_BUILD=$(TESTS_DIR)/unit/amla_quantizer python3 tests/unit/amla_quantizer/run.py

unit-sorter:
	$(TEST_ENV) AMLA_BUILD=$(TESTS_DIR)/unit/sorter python3 tests/unit/sorter/run.py

unit-builder:
	$(TEST_ENV) AMLA_BUILD=$(TESTS_DIR)/unit/builder python3 tests/unit/builder/run.py --verilator

# Top-level smoke test at one and two lanes
smoke:
	$(TEST_ENV) AMLA_BUILD=$(TESTS_DIR)/smoke python3 tests/unit/top/run.py

# Two-lane workload rate
# The simulator elaborates and runs the two-lane top in about two seconds,
# where a Verilator build takes most of a minute even at -O0.
two-lane:
	$(TEST_ENV) python3 tests/run_bench.py --simulator --lanes 2 --build $(TESTS_DIR)/two-lane workload

# Every top-level run on the two-lane top
# This target fails: the mixed run misses its rate check at two lanes, a
# listed miss whose cause the verification page gives. The other runs pass.
# It stays out of CI, which runs the workload alone.
two-lane-all:
	$(TEST_ENV) python3 tests/run_bench.py --simulator --lanes 2 --build $(TESTS_DIR)/two-lane-all

# Line refusal at two lanes
# Both lanes send chunks back to back while the arbiter alternates them. A
# bubble after 64 cycles of node_ready high fails, as does a lost or repeated
# line or primitive ID. Further seeds drop node_ready for single cycles, leave
# gaps between beats, or hold node_ready low long enough to use every free
# builder row. The derivative's RTL passes. The released RTL at two lanes
# fails, a listed miss, and stays out of CI.
LINE_REFUSAL = $(TEST_ENV) python3 tests/unit/line_refusal/run.py

unit-line-refusal:
	$(MAKE) --no-print-directory dual-rtl
	AMLA_BUILD=$(TESTS_DIR)/unit/line_refusal $(LINE_REFUSAL) --files $(DUAL_FILES)
	AMLA_BUILD=$(TESTS_DIR)/unit/line_refusal_drop $(LINE_REFUSAL) --files $(DUAL_FILES) --drop 10 -- 11 12 13
	AMLA_BUILD=$(TESTS_DIR)/unit/line_refusal_gap $(LINE_REFUSAL) --files $(DUAL_FILES) --gap 10 -- 21 22
	AMLA_BUILD=$(TESTS_DIR)/unit/line_refusal_hold $(LINE_REFUSAL) --files $(DUAL_FILES) --hold 1500 -- 31 32

unit-line-refusal-released:
	AMLA_BUILD=$(TESTS_DIR)/unit/line_refusal_released $(LINE_REFUSAL) --lanes 2
