# Sign-off and CI rules

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_B0_CONFIG := signoff/$(TOP)_b0.toml
SIGNOFF_1G6_CONFIG := signoff/amla_bvh_1g6.toml
SIGNOFF_OUT := $(BUILD)/signoff
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def

.PHONY: signoff-1g6-run signoff-1g6-own signoff-dual-run signoff-dual-own model bench function dual-function early-placed lane-early-placed top-early-placed layout-checks equivalence-final equivalence-b0 signoff-run signoff-own scan-sim-b0 \
        1g6-early-placed layout-checks-b0 lane-layout-checks top-layout-checks 1g6-layout-checks dual-layout-checks \
        1g6-proofs-beside-checks b0-checks-beside b0-checks-rest released-checks-beside

# Check the reference model against its hand-worked cases
model:
	python3 tests/model/test_model.py

# Run lock, design, bench, coverage and mutants
# Each group writes to its own folder, because a run empties its folder.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Run the function groups of the dual-lane derivative at both levels
# The lane goes first, as its whole run must pass before the top's.
dual-function: dual-rtl
	signoff run signoff/amla_lane.toml -j 4 --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/amla_lane-function
	signoff run signoff/amla_bvh_dual.toml -j 4 --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/amla_bvh_dual-function

# Hold the placed design's constraints and taps to the limits
early-placed: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Hold each derivative level's placed design to its limits
lane-early-placed: lane-place
	signoff run signoff/amla_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/lane-early

top-early-placed: top-place top-lane-views
	signoff run signoff/amla_bvh_dual.toml --early $(TOP_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/top-early

# Judge a run by the verdict line that its log ends with
# A row of signoff/pending shows as OPEN and leaves an --only or --early run
# PARTIAL with exit 0, so it passes. A run that stops before its verdict
# fails here, whatever its exit code. The log stays beside the run's folder,
# because a run empties its folder first.
signoff_verdict = tail -n 1 $(1) | grep -E '^SIGNOFF (PASS|OPEN|PARTIAL) ' > /dev/null \
    || { echo "$@: $(1) ends without a passing verdict"; exit 1; }

# Cores of each run that CI adds beside the flows of the other groups
CHECK_CORES := 4

# Hold the speed grade's placed design to its limits
1g6-early-placed: 1g6-place
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_1G6_CONFIG) -j $(CHECK_CORES) --early $(G6_RESULTS)/3_place.def \
	    --out $(SIGNOFF_OUT)/1g6-early 2>&1 | tee $(SIGNOFF_OUT)/1g6-early.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/1g6-early.log)

# Judge the routed layout's structure and timing
# These cover illegal macros, unconnected supplies, unrouted nets, router
# violations and negative slack. The early run on the placed DEF covers
# unconstrained endpoints and constraints that match nothing, because on the
# routed layout that audit takes an hour. Misses not in signoff/pending fail
# the run.
layout-checks: route
	signoff run $(SIGNOFF_CONFIG) --only lock,macros,grid,placement,routing,slack --out $(SIGNOFF_OUT)/layout

# Judge router violations and slack on the other routed layouts
# routing runs the router's checker afresh and traces opens and shorts, and
# slack times every mode at every corner on a fresh extraction. lock ties
# the run to the locked limits.
LAYOUT_CHECKS := lock,routing,slack

layout-checks-b0: b0
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_B0_CONFIG) -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) \
	    --out $(SIGNOFF_OUT)/layout-b0 2>&1 | tee $(SIGNOFF_OUT)/layout-b0.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/layout-b0.log)

lane-layout-checks: lane-route
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/amla_lane.toml -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) \
	    --out $(SIGNOFF_OUT)/lane-layout 2>&1 | tee $(SIGNOFF_OUT)/lane-layout.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/lane-layout.log)

top-layout-checks: top-route top-lane-views
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/amla_bvh_dual.toml -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) \
	    --out $(SIGNOFF_OUT)/top-layout 2>&1 | tee $(SIGNOFF_OUT)/top-layout.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/top-layout.log)

1g6-layout-checks: 1g6-eco
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_1G6_CONFIG) -j $(CHECK_CORES) --only $(LAYOUT_CHECKS) \
	    --out $(SIGNOFF_OUT)/1g6-layout 2>&1 | tee $(SIGNOFF_OUT)/1g6-layout.log
	$(call signoff_verdict,$(SIGNOFF_OUT)/1g6-layout.log)

# Run B0's routed layout check beside its other checks
# The other checks run one after another in a make of their own, since
# some share folders, and hold about a core each.
b0-checks-beside: b0
	$(MAKE) --no-print-directory -j2 --output-sync=target layout-checks-b0 b0-checks-rest

b0-checks-rest: b0
	$(MAKE) --no-print-directory -j1 equivalence-b0 scan-sim-b0 eco-report eco-report-selftest

# Run A0's hand-off constraints check beside B0's checks
# It reads A0's routed layout and takes about 14 minutes, the longest check
# of the released design, so it starts as soon as B0's does. B0's routed
# layout check runs in this make, so that only one make restamps the
# released build folders.
released-checks-beside: b0
	$(MAKE) --no-print-directory -j3 --output-sync=target layout-checks-b0 b0-checks-rest handoff-sdc-ci

# Run the checks of both derivative levels side by side
dual-layout-checks: lane-route top-route top-lane-views
	$(MAKE) --no-print-directory -j2 --output-sync=target lane-layout-checks top-layout-checks

# Run the speed grade's proofs beside its sign-off runs
# The proofs hold one or two cores for about ten minutes, so the early run
# and the routed layout check go beside them to keep ci-1g6 short.
1g6-proofs-beside-checks: 1g6-place 1g6-eco
	$(MAKE) --no-print-directory -j3 --output-sync=target 1g6-proofs 1g6-early-placed 1g6-layout-checks

# Prove the routed netlist equal to the RTL
# The proof pairs every flip-flop with its RTL register, with scan_en held at
# 0. The netlist is copied into the job's own folder, because the prover
# refuses inputs through the build link.
FINAL_NETLIST = $(LAYOUT_RESULTS)/6_final.v
EQUIVALENCE_FINAL_DIR = $(BUILD)/equivalence-final

equivalence-final: route
	rm -rf $(EQUIVALENCE_FINAL_DIR)
	mkdir -p $(EQUIVALENCE_FINAL_DIR)/input
	cp $(FINAL_NETLIST) $(EQUIVALENCE_FINAL_DIR)/input/final.v
	$(PROVE) --top $(TOP) --netlist $(EQUIVALENCE_FINAL_DIR)/input/final.v --words $(SYNTH_DIR)/words.v \
	    --liberty $(LIBERTY) --work $(EQUIVALENCE_FINAL_DIR)/job --threads $(THREADS) \
	    2>&1 | tee $(EQUIVALENCE_FINAL_DIR)/equivalence.log

# Prove the B0 netlist equal to the RTL
# B0 changes no function, so its routed netlist is proved against the same
# RTL and synthesis record as A0's.
EQUIVALENCE_B0_DIR = $(BUILD)/equivalence-b0

equivalence-b0: b0
	rm -rf $(EQUIVALENCE_B0_DIR)
	mkdir -p $(EQUIVALENCE_B0_DIR)/input
	cp $(B0_NETLIST) $(EQUIVALENCE_B0_DIR)/input/final.v
	$(PROVE) --top $(TOP) --netlist $(EQUIVALENCE_B0_DIR)/input/final.v --words $(SYNTH_DIR)/words.v \
	    --liberty $(LIBERTY) --work $(EQUIVALENCE_B0_DIR)/job --threads $(THREADS) \
	    2>&1 | tee $(EQUIVALENCE_B0_DIR)/equivalence.log

# Flush the scan chains of the B0 netlist
# B0 keeps every flip-flop and its scan connection, so the A0 chain list
# serves, and the B0 routed netlist is simulated against it.
scan-sim-b0: b0
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(abspath $(B0_NETLIST)) SCAN_DIR=$(BUILD)/scan-b0

# Run the whole sign-off and the project's own checks
# make signoff rebuilds every level from the committed files, runs the whole
# sign-off of each against its own limits, and then the project's own
# checks. Four groups run side by side, each a make of its own with its
# stages in order, as in make ci: the released design (A0 and B0), the
# dual-lane derivative (the lane first, then the top), the speed grade and
# B1. A group that fails leaves the others to finish, and make signoff then
# fails. The derivative's RTL copy is made once before the groups start.
# B1's pins are held to A0's once both are built. SIGNOFF_ARGS passes
# options such as --release or --record to every whole run. Each run takes
# SIGNOFF_CORES cores; with --record the groups run one at a time, because
# every run with it rewrites runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_CORES := 4

# Whole runs in SIGNOFF_SLOTS slots
# A whole run's largest process holds up to 10 GB, and two whole runs beside
# three layouts ran out of memory, so the whole runs of the groups take
# turns on slots, while the groups' builds and own checks go on beside them.
# Each slot is a lock file in the sign-off folder. flock gives 75 while a
# slot is taken; any other code is the run's own. Arguments: the run's
# configuration and options.
SIGNOFF_SLOTS := 2

signoff_whole = mkdir -p $(SIGNOFF_OUT); \
    while :; do \
        for slot in $(shell seq $(SIGNOFF_SLOTS)); do \
            flock -n -E 75 $(SIGNOFF_OUT)/whole-run-$$slot.lock signoff run $(1) && exit 0 || { status=$$?; [ $$status = 75 ] || exit $$status; }; \
        done; \
        sleep 20; \
    done
SIGNOFF_GROUPS := signoff-released signoff-dual signoff-1g6 signoff-b1
SIGNOFF_GROUP_JOBS ?= $(if $(filter --record,$(SIGNOFF_ARGS)),1,$(words $(SIGNOFF_GROUPS)))

.PHONY: $(SIGNOFF_GROUPS)

signoff:
	$(MAKE) --no-print-directory dual-rtl
	$(MAKE) --no-print-directory --keep-going -j$(SIGNOFF_GROUP_JOBS) $(SIGNOFF_GROUPS)
	$(MAKE) --no-print-directory b1-pin-order

signoff-released:
	$(MAKE) --no-print-directory -j1 signoff-run signoff-own

signoff-dual:
	$(MAKE) --no-print-directory -j1 signoff-dual-run signoff-dual-own

signoff-1g6:
	$(MAKE) --no-print-directory -j1 signoff-1g6-run signoff-1g6-own

signoff-b1:
	$(MAKE) --no-print-directory -j1 signoff-b1-run b1-own handoff-sdc-check-b1

# Sign-off of A0 and B0
# Each run compares the hand-off views of its revision with those it
# rebuilds, so the views are built first.
signoff-run: a0 b0 handoff-a0 handoff-b0
	$(call signoff_whole,$(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/a0)
	$(call signoff_whole,$(SIGNOFF_B0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/b0)

signoff-own: scan-sim scan-sim-b0 xcheck check-floorplan clock-report hold-report report-synth \
    equivalence-final equivalence-b0 eco-report eco-report-selftest pin-order pin-order-selftest \
    manifest-selftest handoff-sdc-check-a0 handoff-sdc-check-b0 handoff-sdc-check-selftest

# Sign-off of the dual-lane derivative
# The lane's whole run goes first, since the top's levels check stands on
# it, and the checks over both levels read the lane's drop from that run.
signoff-dual-run:
	$(MAKE) --no-print-directory lane-signoff LANE_SIGNOFF_ARGS="-j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)"
	$(MAKE) --no-print-directory top-signoff TOP_SIGNOFF_ARGS="-j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)"

signoff-dual-own: dual-bench lane-bench lane-own lane-own-selftest top-equivalence-final top-equivalence-selftest \
    top-check-floorplan top-check-floorplan-selftest levels levels-selftest handoff-dual handoff-sdc-check-dual \
    handoff-sdc-check-dual-selftest

# Sign-off of the 1.60 GHz speed grade
signoff-1g6-run: 1g6-eco 1g6-handoff
	$(call signoff_whole,$(SIGNOFF_1G6_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/1g6)

signoff-1g6-own: 1g6-bench 1g6-reset-sweep 1g6-reset-sweep-selftest 1g6-own 1g6-equivalence-final \
    1g6-equivalence-selftest 1g6-memory-inputs 1g6-memory-inputs-selftest 1g6-register-equivalence \
    1g6-register-equivalence-selftest 1g6-proofs 1g6-proofs-selftest
