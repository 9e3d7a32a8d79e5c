# 1.60 GHz speed grade RTL

.PHONY: 1g6-rtl 1g6-bench

G6_DIR := $(BUILD)/1g6
G6_RTL := $(G6_DIR)/rtl
G6_PATCHES := $(sort $(wildcard rtl/1g6/*.patch))
G6_FILES := $(G6_RTL)/files.f

# Copy the released RTL and apply the speed grade's patches
# As for the derivative, a hunk that needs fuzz or an offset fails.
1g6-rtl: $(G6_FILES)

$(G6_FILES): rtl/files.f $(wildcard rtl/*.sv) $(G6_PATCHES) rtl/1g6/1g6.mk
	rm -rf $(G6_RTL)
	mkdir -p $(G6_RTL)
	cp rtl/*.sv $(G6_RTL)/
	for file in $(G6_PATCHES); do \
	    echo "1g6-rtl: applying $$file"; \
	    patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -p1 -d $(G6_RTL) \
	        < $$file > $(G6_DIR)/patch.log 2>&1 || { cat $(G6_DIR)/patch.log; exit 1; }; \
	    if grep -E 'offset|fuzz' $(G6_DIR)/patch.log; then exit 1; fi; \
	done
	sed -e 's|^rtl/|$(G6_RTL)/|' rtl/files.f > $@.new
	mv $@.new $@
	@echo "1g6-rtl: $(words $(G6_PATCHES)) patches applied, file list in $@"

# Every top-level run of the locked testbench on the speed grade's RTL
1g6-bench: $(G6_FILES)
	$(TEST_ENV) python3 tests/run_bench.py --simulator --files $(G6_FILES) --build $(TESTS_DIR)/1g6-bench
