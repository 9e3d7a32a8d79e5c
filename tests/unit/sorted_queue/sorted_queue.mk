# Sorted-entry queue unit test

.PHONY: unit-sorted-queue unit-sorted-queue-selftest

SORTED_QUEUE_SOURCE ?= rtl/dual/amla_sorted_queue.sv
SORTED_QUEUE_MEMORY := rtl/amla_sram_128x64.sv sim/macros/fakeregfile_128x64.v
SORTED_QUEUE_RUN = $(TEST_ENV) python3 tests/unit/sorted_queue/run.py

unit-sorted-queue:
	$(SORTED_QUEUE_RUN) --files $(SORTED_QUEUE_SOURCE) $(SORTED_QUEUE_MEMORY) --build $(TESTS_DIR)/unit-sorted-queue

# Planted faults
# Each fault replaces one exact line of the queue. The planting fails when the
# text is not found exactly once, so that a changed source cannot leave a copy
# without its fault.
SORTED_QUEUE_SELFTEST := $(TESTS_DIR)/unit-sorted-queue-selftest
SORTED_QUEUE_SELFTEST_SEEDS := 1 2 3 4

# Pass an entry through while the builder does not take it
SORTED_QUEUE_pass_through_OLD := assign passing   = arriving && take && used == 8'd0;
SORTED_QUEUE_pass_through_NEW := assign passing   = arriving && used == 8'd0;

# Keep the entry that left in the first head register
SORTED_QUEUE_head_shift_OLD := head_next[0] = leaving ? head[1] : head[0];
SORTED_QUEUE_head_shift_NEW := head_next[0] = head[0];

# Issue a memory read only once the head would be empty, one edge late
SORTED_QUEUE_late_read_OLD := assign read_now   = stored != 8'd0 && head_after != 2'd2;
SORTED_QUEUE_late_read_NEW := assign read_now   = stored != 8'd0 && head_after == 2'd0;

# Leave the read on its way out of the count
SORTED_QUEUE_used_count_OLD := assign used      = 8'(head_count) + 8'(reading) + stored;
SORTED_QUEUE_used_count_NEW := assign used      = 8'(head_count) + stored;

# Write the memory at the read row
SORTED_QUEUE_write_row_OLD := .write_address (write_row),
SORTED_QUEUE_write_row_NEW := .write_address (read_row),

SORTED_QUEUE_PLANT = python3 -c 'import sys; source, target, old, new = sys.argv[1:]; text = open(source).read(); \
    count = text.count(old); \
    sys.exit(f"planting: {old!r} found {count} times in {source}") if count != 1 else \
    open(target, "w").write(text.replace(old, new))'

# Run the bench on the copy in $(1)
sorted_queue_run = $(SORTED_QUEUE_RUN) --seeds $(SORTED_QUEUE_SELFTEST_SEEDS) \
    --files $(1)/amla_sorted_queue.sv $(SORTED_QUEUE_MEMORY) --build $(1) > $(1)/run.log 2>&1

# Copy the queue with the fault $(1) planted, and require a failing verdict of the bench
define sorted_queue_fault
	@echo "$@: fault $(1)"
	mkdir -p $(SORTED_QUEUE_SELFTEST)/$(1)
	$(SORTED_QUEUE_PLANT) $(SORTED_QUEUE_SOURCE) $(SORTED_QUEUE_SELFTEST)/$(1)/amla_sorted_queue.sv \
	    "$(SORTED_QUEUE_$(1)_OLD)" "$(SORTED_QUEUE_$(1)_NEW)"
	if $(call sorted_queue_run,$(SORTED_QUEUE_SELFTEST)/$(1)); then \
	    cat $(SORTED_QUEUE_SELFTEST)/$(1)/run.log; echo "$@: the bench passed with the fault $(1)"; exit 1; \
	fi
	grep -q "BENCH FAIL cycle" $(SORTED_QUEUE_SELFTEST)/$(1)/run.log || \
	    { cat $(SORTED_QUEUE_SELFTEST)/$(1)/run.log; echo "$@: no failing verdict of the bench with $(1)"; exit 1; }
	grep -m 1 "BENCH FAIL" $(SORTED_QUEUE_SELFTEST)/$(1)/run.log
endef

# The unchanged queue must pass first, and then every fault must fail
unit-sorted-queue-selftest:
	rm -rf $(SORTED_QUEUE_SELFTEST)
	mkdir -p $(SORTED_QUEUE_SELFTEST)/unchanged
	cp $(SORTED_QUEUE_SOURCE) $(SORTED_QUEUE_SELFTEST)/unchanged/amla_sorted_queue.sv
	@echo "$@: unchanged queue"
	$(call sorted_queue_run,$(SORTED_QUEUE_SELFTEST)/unchanged) || { cat $(SORTED_QUEUE_SELFTEST)/unchanged/run.log; \
	    echo "$@: the bench fails on the unchanged queue, so the faults prove nothing"; exit 1; }
	grep -m 1 "BENCH PASS" $(SORTED_QUEUE_SELFTEST)/unchanged/run.log
	$(call sorted_queue_fault,pass_through)
	$(call sorted_queue_fault,head_shift)
	$(call sorted_queue_fault,late_read)
	$(call sorted_queue_fault,used_count)
	$(call sorted_queue_fault,write_row)
	@echo "$@: the bench fails on every planted fault, as it must"
