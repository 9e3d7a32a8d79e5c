# Sign-off and CI rules

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := $(BUILD)/signoff
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def

.PHONY: signoff-1g6-run signoff-1g6-own signoff-dual-run signoff-dual-own model bench function dual-function early-placed lane-early-placed top-early-placed layout-checks equivalence-final equivalence-b0 signoff-run signoff-own scan-sim-b0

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

# Judge the routed layout's structure and timing
# These cover illegal macros, unconnected supplies, unrouted nets, router
# violations and negative slack. The early run on the placed DEF covers
# unconstrained endpoints and constraints that match nothing, because on the
# routed layout that audit takes an hour. Misses not in signoff/pending fail
# the run.
layout-checks: route
	signoff run $(SIGNOFF_CONFIG) --only lock,macros,grid,placement,routing,slack --out $(SIGNOFF_OUT)/layout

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
# make signoff rebuilds A0, B0 and both revisions' hand-off views, runs the
# whole sign-off of each revision against its own limits, and then the
# project's own checks. SIGNOFF_ARGS passes options such as --release or
# --record to both runs, which go one at a time to bound the memory.
SIGNOFF_B0_CONFIG := signoff/$(TOP)_b0.toml
SIGNOFF_ARGS ?=

signoff-run: a0 b0 handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/a0
	signoff run $(SIGNOFF_B0_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/b0

signoff-own: scan-sim scan-sim-b0 xcheck check-floorplan clock-report hold-report report-synth \
    equivalence-final equivalence-b0 eco-report eco-report-selftest pin-order pin-order-selftest \
    manifest-selftest handoff-sdc-check handoff-sdc-check-selftest handoff-sdc-check-dual-selftest

# Sign-off of the dual-lane derivative
# The lane's whole run goes first, since the top's levels check stands on
# it, and the checks over both levels read the lane's drop from that run.
signoff-dual-run:
	$(MAKE) --no-print-directory lane-signoff LANE_SIGNOFF_ARGS="-j 4 $(SIGNOFF_ARGS)"
	$(MAKE) --no-print-directory top-signoff TOP_SIGNOFF_ARGS="-j 4 $(SIGNOFF_ARGS)"

signoff-dual-own: dual-bench lane-bench lane-own lane-own-selftest top-equivalence-final top-equivalence-selftest \
    top-check-floorplan top-check-floorplan-selftest levels levels-selftest

# Sign-off of the 1.60 GHz speed grade
SIGNOFF_1G6_CONFIG := signoff/amla_bvh_1g6.toml

signoff-1g6-run: 1g6-eco 1g6-handoff
	signoff run $(SIGNOFF_1G6_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/1g6

signoff-1g6-own: 1g6-bench 1g6-reset-sweep 1g6-reset-sweep-selftest 1g6-own 1g6-equivalence-final \
    1g6-equivalence-selftest 1g6-memory-inputs 1g6-memory-inputs-selftest 1g6-register-equivalence \
    1g6-register-equivalence-selftest 1g6-proofs 1g6-proofs-selftest

signoff: signoff-run signoff-own signoff-dual-run signoff-dual-own signoff-1g6-run signoff-1g6-own
