# One-lane block, B1 capture ECO: RTL

.PHONY: b1-rtl

B1_DIR := $(BUILD)/b1
B1_RTL := $(B1_DIR)/rtl
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))
B1_FILES := $(B1_RTL)/files.f

# Copy the one-lane RTL and apply the patches that give B1's RTL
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

# One-lane block, B1 capture ECO: layout
# B1 runs the A0 flow on the B1 RTL and then the B0 repair on its routed
# database. Each target is the released design's own target, run in a make
# of its own with the build folder and the file list pointed at B1.
.PHONY: b1-synth b1-place b1-layout b1-equivalence b1-equivalence-final b1-early b1-eco-report

B1_RUN := $(B1_DIR)/run
B1_ECO := $(B1_RUN)/eco
B1_THREADS := 8
B1_PLACED_DEF := $(B1_RUN)/flow/results/asap7/$(TOP)/base/3_place.def

# Pin the thread counts to those of make a0
B1_MAKE = $(MAKE) --no-print-directory -j1 BUILD=$(B1_RUN) FILES=$(B1_FILES) \
    THREADS=$(B1_THREADS) LAYOUT_THREADS=$(B1_THREADS) B0_WORK=$(B1_ECO) \
    B0_ODB=$(B1_ECO)/$(TOP)_b1.odb B0_DEF=$(B1_ECO)/$(TOP)_b1.def B0_GDS=$(B1_ECO)/$(TOP)_b1.gds \
    B0_NETLIST=$(B1_ECO)/$(TOP)_b1.v B0_SPEF=$(B1_ECO)/$(TOP)_b1.spef B0_LOCK_HELD=1

# Synthesize and place the B1 RTL
b1-synth: $(B1_FILES)
	$(B1_MAKE) synth report-synth

b1-place: $(B1_FILES)
	$(B1_MAKE) place

# Lay out B1 through the B0 repair
b1-layout: $(B1_FILES)
	$(B1_MAKE) report-synth b0

# Prove the synthesized and the repaired netlists equal to the B1 RTL
b1-equivalence: $(B1_FILES)
	$(B1_MAKE) equivalence

b1-equivalence-final: $(B1_FILES)
	$(B1_MAKE) equivalence-b0

# Hold the placed design's constraints and taps to the limits
b1-early: b1-place
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(TOP)_b1.toml --early $(B1_PLACED_DEF) --out $(SIGNOFF_OUT)/b1-early \
	    2>&1 | tee $(SIGNOFF_OUT)/b1-early.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/b1-early.log)

# B1's own checks: floorplan, scan flush, reset check, clock and hold
# buffer reports, the repaired netlist's proof, the ECO report and the
# capture runs. b1-pin-order holds its pins to A0's, so it reads A0's
# routed layout as well.
.PHONY: b1-own b1-own-capture b1-pin-order

b1-own: b1-layout b1-equivalence-final b1-eco-report b1-own-capture
	$(B1_MAKE) check-floorplan scan-sim-b0 xcheck clock-report hold-report

b1-pin-order: b1-layout $(A0_DEF)
	python3 scripts/pin_order.py --def $(A0_DEF) --same-as $(B1_DEF)

# Lane 0 alone behind the chunks of the capture runs, which B1's capture
# ports serve, and of jobs_held
B1_OWN_RUNS := capture capture_mix jobs_held

b1-own-capture: $(B1_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(B1_FILES) --build $(TESTS_DIR)/b1-own-capture $(B1_OWN_RUNS)

# The other own runs of the one-lane RTL on B1, a listed miss: B1's job
# queue of six entries stops the lane inside chunks in jobs (1 bubble of 2
# cycles) and in encoder_waiting (36 bubbles, 51 cycles), which the eight
# entries of A0 and B0 mend. It is no part of make signoff.
.PHONY: b1-own-jobs

b1-own-jobs: $(B1_FILES)
	$(TEST_ENV) python3 tests/dual/run.py --files $(B1_FILES) --build $(TESTS_DIR)/b1-own-jobs \
	    $(filter-out $(B1_OWN_RUNS),$(CAPTURE_RUNS))

# Count the cells that the repair added and moved
# The note stays in the build folder, because handoff/b0 keeps B0's own.
b1-eco-report: b1-layout
	$(B1_MAKE) eco-report ECO_NOTE=$(B1_ECO)/eco_note.rst

# One-lane block, B1 capture ECO: hand-off views
# The views, lists and manifest go into handoff/b1. B1's chains are those
# of its own run of the A0 flow, which the repair keeps.
.PHONY: handoff-b1-layout

B1_REVISION := B1
B1_ODB := $(B1_ECO)/$(TOP)_b1.odb
B1_DEF := $(B1_ECO)/$(TOP)_b1.def
B1_GDS := $(B1_ECO)/$(TOP)_b1.gds
B1_NETLIST := $(B1_ECO)/$(TOP)_b1.v
B1_SPEF := $(B1_ECO)/$(TOP)_b1.spef
B1_SDC := constraints/amla_bvh_b0.sdc
B1_SDC_FILES := $(B1_SDC) $(SDC)
B1_SCAN_CHAINS := $(B1_RUN)/flow/results/asap7/$(TOP)/base/scan_chains.txt

$(B1_ODB) $(B1_DEF) $(B1_GDS) $(B1_NETLIST) $(B1_SPEF) $(B1_SCAN_CHAINS): handoff-b1-layout ;

handoff-b1-layout: b1-layout

$(eval $(call handoff_revision,b1,B1))

handoff: handoff-b1

# Judge router violations and slack on B1's repaired layout
.PHONY: b1-layout-checks

b1-layout-checks: b1-layout
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(TOP)_b1.toml -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) \
	    --out $(SIGNOFF_OUT)/b1-layout 2>&1 | tee $(SIGNOFF_OUT)/b1-layout.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/b1-layout.log)

# Whole sign-off of B1, a group of make signoff
.PHONY: signoff-b1-run

signoff-b1-run: b1-layout handoff-b1
	$(call signoff_whole,signoff/$(TOP)_b1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/b1)

# Time B1's stand-alone constraints with the other revisions
handoff-sdc-check: handoff-sdc-check-b1
