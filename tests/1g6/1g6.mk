# Speed grade's core reset sweep testbench

.PHONY: 1g6-reset-sweep 1g6-reset-sweep-selftest

G6_SWEEP_DIR := $(TESTS_DIR)/1g6-reset-sweep
G6_SWEEP_BENCH = $(TEST_ENV) python3 tests/1g6/run.py
G6_SWEEP_RUN = +case=mixed +trials=24 +span=480 +seed=1

# Every run in Verilator and in the simulator on the speed grade's RTL, then on the released RTL
1g6-reset-sweep: $(G6_FILES)
	$(G6_SWEEP_BENCH) --verilator --build $(G6_SWEEP_DIR)/verilator
	$(G6_SWEEP_BENCH) --build $(G6_SWEEP_DIR)/simulator
	$(G6_SWEEP_BENCH) --rtl rtl --build $(G6_SWEEP_DIR)/released

# Each planted change in a copy of the speed grade's RTL must fail a run
1g6-reset-sweep-selftest: $(G6_FILES)
	set -e; for plant in $$(python3 tests/1g6/plant.py --list); do \
	    work=$(G6_SWEEP_DIR)/selftest/$$plant; \
	    python3 tests/1g6/plant.py $$plant $(G6_RTL) $$work/rtl; \
	    if $(G6_SWEEP_BENCH) --rtl $$work/rtl --build $$work '$(G6_SWEEP_RUN)'; then \
	        echo "1g6-reset-sweep-selftest: $$plant passed the bench"; exit 1; fi; \
	    echo "1g6-reset-sweep-selftest: $$plant was caught"; \
	done
