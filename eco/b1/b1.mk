# One-lane block, B1 capture ECO: RTL

.PHONY: b1-rtl

B1_DIR := $(BUILD)/b1
B1_RTL := $(B1_DIR)/rtl
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))
B1_FILES := $(B1_RTL)/files.f

# Copy the frozen RTL and apply the ECO's patches
# As for the derivative, a hunk that needs fuzz or an offset fails.
b1-rtl: $(B1_FILES)

$(B1_FILES): rtl/files.f $(wildcard rtl/*.sv) $(B1_PATCHES) eco/b1/b1.mk
	rm -rf $(B1_RTL)
	mkdir -p $(B1_RTL)
	cp rtl/*.sv $(B1_RTL)/
	for file in $(B1_PATCHES); do \
	    echo "b1-rtl: applying $$file"; \
	    patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -p1 -d $(B1_RTL) \
	        < $$file > $(B1_DIR)/patch.log 2>&1 || { cat $(B1_DIR)/patch.log; exit 1; }; \
	    if grep -E 'offset|fuzz' $(B1_DIR)/patch.log; then exit 1; fi; \
	done
	sed -e 's|^rtl/|$(B1_RTL)/|' rtl/files.f > $@.new
	mv $@.new $@
	@echo "b1-rtl: $(words $(B1_PATCHES)) patches applied, file list in $@"

# Every top-level run of the locked testbench on the B1 RTL
.PHONY: b1-bench

b1-bench: $(B1_FILES)
	$(TEST_ENV) python3 tests/run_bench.py --simulator --files $(B1_FILES) --build $(TESTS_DIR)/b1-bench
