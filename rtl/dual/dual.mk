# Dual-lane derivative RTL

.PHONY: dual-rtl dual-bench dual-bench-verilator dual-packer dual-boundary dual-boundary-selftest

DUAL_DIR := $(BUILD)/dual
DUAL_RTL := $(DUAL_DIR)/rtl
DUAL_PATCHES := $(sort $(wildcard rtl/dual/*.patch))
DUAL_SOURCES := $(sort $(wildcard rtl/dual/*.sv))
DUAL_FILES := $(DUAL_RTL)/files.f

# Copy the released RTL and the derivative's own modules, and apply the
# derivative's patches. The own modules join the file list ahead of the lane.
# Every hunk must apply exactly where it was written: a patch that needs fuzz
# or an offset was made against other sources and fails the target.
dual-rtl: $(DUAL_FILES)

$(DUAL_FILES): rtl/files.f $(wildcard rtl/*.sv) $(DUAL_SOURCES) $(DUAL_PATCHES) rtl/dual/dual.mk
	rm -rf $(DUAL_RTL)
	mkdir -p $(DUAL_RTL)
	cp rtl/*.sv $(DUAL_SOURCES) $(DUAL_RTL)/
	for file in $(DUAL_PATCHES); do \
	    echo "dual-rtl: applying $$file"; \
	    patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -p1 -d $(DUAL_RTL) \
	        < $$file > $(DUAL_DIR)/patch.log 2>&1 || { cat $(DUAL_DIR)/patch.log; exit 1; }; \
	    if grep -E 'offset|fuzz' $(DUAL_DIR)/patch.log; then exit 1; fi; \
	done
	sed -e 's|^rtl/|$(DUAL_RTL)/|' $(foreach file,$(DUAL_SOURCES),-e '/\/amla_lane\.sv$$/i $(DUAL_RTL)/$(notdir $(file))') \
	    rtl/files.f > $@.new
	mv $@.new $@
	@echo "dual-rtl: $(words $(DUAL_PATCHES)) patches applied, file list in $@"

# Every top-level run on the derivative, which elaborates at two lanes
# without an override
dual-bench: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/run_bench.py --simulator --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-bench

dual-bench-verilator: $(DUAL_FILES)
	$(TEST_ENV) python3 tests/run_bench.py --files $(DUAL_FILES) --build $(TESTS_DIR)/dual-bench-verilator \
	    $(BENCH_OPTIONS)

# Stress of the derivative's primitive packer
# Lines are refused at random while IDs arrive, and the IDs stop two cycles
# after the hold rises. Every line taken is compared with the IDs packed.
DUAL_PACKER_TAKES := 100 70 40 10

dual-packer: $(DUAL_FILES)
	for take in $(DUAL_PACKER_TAKES); do \
	    $(SIMULATE) $(DUAL_RTL)/amla_primitive_packer.sv tests/unit/packer/amla_packer_tb.sv \
	        --top amla_packer_tb --seed 1 +take=$$take | tee $(DUAL_DIR)/packer-$$take.log; \
	    grep -q '^PACKER PASS' $(DUAL_DIR)/packer-$$take.log; \
	done

# Lane boundary of the derivative
# Synthesizes the lane alone and the top with the lanes as black boxes, then
# fails on a lane output that the timer finds combinational from a lane
# input, on a lane input that a lane output reaches in the same cycle other
# than through the queue pop, and on a lane input that node_ready reaches.
BOUNDARY = python3 scripts/lane_boundary.py --synthesize "$(SYNTHESIZE_BOXED)" --timer "$(OPENROAD_EXE)" \
    --liberty $(LIBERTY)

dual-boundary: $(DUAL_FILES)
	$(BOUNDARY) --files $(DUAL_FILES) --work $(DUAL_DIR)/boundary

# The released RTL at two lanes must fail on exactly nine ports
dual-boundary-selftest:
	mkdir -p $(DUAL_DIR)
	if $(BOUNDARY) --files $(FILES) --lanes 2 --work $(DUAL_DIR)/boundary-released \
	    > $(DUAL_DIR)/boundary-released.log; then \
	    cat $(DUAL_DIR)/boundary-released.log; echo "dual-boundary-selftest: the released RTL passed"; exit 1; \
	fi
	cat $(DUAL_DIR)/boundary-released.log
	grep -q '^lane-boundary: 9 ports off the boundary rule' $(DUAL_DIR)/boundary-released.log
	@echo "dual-boundary-selftest: the released RTL fails on nine ports, as it must"
