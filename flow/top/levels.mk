# Checks over both levels of the dual-lane top

# Each reads the top's routed netlist and parasitics and the lane's, and
# the lane's defaults to its current build. Give LEVELS_LANE for another.
LEVELS_LANE ?= $(BUILD)/lane
LEVELS_LANE_RESULTS ?= $(LEVELS_LANE)/flow/results/asap7/amla_lane/base
LEVELS_LANE_NETLIST ?= $(LEVELS_LANE_RESULTS)/6_final.v
LEVELS_LANE_SPEF ?= $(LEVELS_LANE_RESULTS)/6_final.spef
LEVELS_LANE_DEF ?= $(LEVELS_LANE_RESULTS)/6_final.def
LEVELS_LANE_IR ?= $(SIGNOFF_OUT)/lane/ir
LEVELS_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
LEVELS_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
LEVELS_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
LEVELS_DIR ?= $(TOP_BUILD)/levels
LEVELS_THREADS ?= 3
LEVELS_PIN = taskset -c 0-5

.PHONY: levels-drc-memories levels-selftest-drc levels levels-timing levels-shares levels-drop levels-scan levels-xcheck levels-selftest levels-selftest-shares levels-selftest-scan levels-selftest-xcheck levels-selftest-drop

levels: levels-timing levels-shares levels-drop levels-scan levels-xcheck levels-drc-memories

# Flat timing and clock balance
# Each mode and corner runs in a session of its own. Both corners share one
# netlist, so the fast session reads the fast libraries through a
# substitution of the corner's name.
LEVELS_LIBERTY_SS := $(LIBERTY)
LEVELS_LIBERTY_FF := $(subst _SS_,_FF_,$(LIBERTY))
LEVELS_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))

levels-timing: $(foreach run,$(LEVELS_RUNS),$(LEVELS_DIR)/timing/flat_$(run).txt $(LEVELS_DIR)/timing/view_$(run).txt)
	python3 scripts/levels_timing.py --folder $(LEVELS_DIR)/timing $(LEVELS_RUNS)

# Run the flat and the view session of one mode and corner
# The target keeps its report when the check fails, so that the summary can
# name the failing figure, and the summary then fails on it.
$(LEVELS_DIR)/timing/%.txt: flow/top/flat_timing.tcl FORCE
	mkdir -p $(@D)
	run=$*; kind=$${run%%_*}; rest=$${run#*_}; mode=$${rest%_*}; corner=$${rest#*_}; \
	liberty="$(LEVELS_LIBERTY_SS)"; lane_lib=$(LANE_LIB_SS); \
	if [ $$corner = FF ]; then liberty="$(LEVELS_LIBERTY_FF)"; lane_lib=$(LANE_LIB_FF); fi; \
	netlist=$(LEVELS_LANE_NETLIST); [ $$kind = view ] && netlist=; \
	SIGNOFF_MODE=$$mode LEVELS_CORNER=$$corner LEVELS_LIBERTY="$$liberty" LEVELS_LANE_LIB=$$lane_lib \
	LEVELS_LANE_NETLIST=$$netlist LEVELS_LANE_SPEF=$(LEVELS_LANE_SPEF) \
	LEVELS_TOP_NETLIST=$(LEVELS_TOP_NETLIST) LEVELS_TOP_SPEF=$(LEVELS_TOP_SPEF) \
	LEVELS_SDC=$(abspath $(TOP_SDC)) LEVELS_REPORT=$@.new \
	$(LEVELS_PIN) $(OPENROAD_EXE) -exit -no_init -threads $(LEVELS_THREADS) flow/top/flat_timing.tcl \
	    > $(@D)/$*.log 2>&1 || echo "levels: $* exited $$?" >> $@.new
	mv $@.new $@
	grep -h '^levels:' $(@D)/$*.log | tail -n 30

# Self-test with one planted fault a check
# Each command must fail, and the self-test fails if one passes.
LEVELS_SELFTEST := $(LEVELS_DIR)/selftest
define expect_failure
	@echo "levels-selftest: $(1)"
	@if $(2) > $(LEVELS_SELFTEST)/$(1).log 2>&1; then \
	    echo "levels-selftest: FAIL, $(1) passed"; exit 1; \
	else tail -n 3 $(LEVELS_SELFTEST)/$(1).log; echo "levels-selftest: $(1) failed as it must"; fi
endef

levels-selftest: $(foreach run,shift_SS shift_FF,$(LEVELS_DIR)/timing/flat_$(run).txt $(LEVELS_DIR)/timing/view_$(run).txt) $(LEVELS_DIR)/timing/view_func_FF.txt
	rm -rf $(LEVELS_SELFTEST) && mkdir -p $(LEVELS_SELFTEST)/timing
	$(MAKE) --no-print-directory -s $(LEVELS_SELFTEST)/timing/flat_func_FF.txt LEVELS_DIR=$(LEVELS_SELFTEST) \
	    LEVELS_LANE_SPEF=$(LEVELS_SELFTEST)/none.spef > $(LEVELS_SELFTEST)/timing-run.log 2>&1
	cp $(LEVELS_DIR)/timing/view_shift_SS.txt $(LEVELS_DIR)/timing/view_func_FF.txt $(LEVELS_SELFTEST)/timing/
	$(call expect_failure,timing-missing-spef,python3 scripts/levels_timing.py --folder $(LEVELS_SELFTEST)/timing func_FF)
	python3 scripts/levels_timing.py --folder $(LEVELS_DIR)/timing shift_SS > $(LEVELS_SELFTEST)/timing-clean.log
	sed 's/^whole design  *max .*/whole design max slack lost/' $(LEVELS_DIR)/timing/flat_shift_SS.txt > $(LEVELS_SELFTEST)/timing/flat_shift_SS.txt
	$(call expect_failure,timing-unparsed-line,python3 scripts/levels_timing.py --folder $(LEVELS_SELFTEST)/timing shift_SS)
	$(call expect_failure,clock-skew-bound,python3 scripts/levels_timing.py --folder $(LEVELS_DIR)/timing --skew-bound 10 shift_FF)

# Hold buffer and SLVT shares and utilization
LEVELS_TOP_OUTLINE ?= $(TOP_REPORTS)/2_outline.txt
LEVELS_LANE_OUTLINE ?= $(LEVELS_LANE)/flow/reports/asap7/amla_lane/base/2_outline.txt
LEVELS_SHARES = python3 scripts/level_shares.py --top-def $(LEVELS_TOP_DEF) --lane-def $(LEVELS_LANE_DEF) \
    --top-outline $(LEVELS_TOP_OUTLINE) --lane-outline $(LEVELS_LANE_OUTLINE) --lef $(LAYOUT_LEFS) $(LANE_LEF)

levels-shares:
	mkdir -p $(LEVELS_DIR)
	$(LEVELS_SHARES) 2>&1 | tee $(LEVELS_DIR)/shares.txt

# Plant a garbled component and a low bound on the shares
levels-selftest: levels-selftest-shares

levels-selftest-shares:
	mkdir -p $(LEVELS_SELFTEST)
	awk '/^COMPONENTS/ { inside = 1 } inside && /^ *- / && !done { print "    - broken"; done = 1; next } { print }' \
	    $(LEVELS_TOP_DEF) > $(LEVELS_SELFTEST)/garbled.def
	$(call expect_failure,shares-unparsed-component,$(LEVELS_SHARES) --top-def $(LEVELS_SELFTEST)/garbled.def)
	$(call expect_failure,shares-hold-bound,$(LEVELS_SHARES) --hold-bound 3)

# Scan shift through the 16 chains of the top with both lanes' netlists
LEVELS_LANE_CHAINS ?= $(LEVELS_LANE_RESULTS)/scan_chains.txt
LEVELS_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
LEVELS_SCAN = python3 scripts/scan_sim.py --netlist $(LEVELS_TOP_NETLIST) --chains $(LEVELS_TOP_CHAINS) \
    --block-netlist $(LEVELS_LANE_NETLIST) --block-chains $(LEVELS_LANE_CHAINS) --simulator "$(SIMULATE_GATES)"

levels-scan:
	mkdir -p $(LEVELS_DIR)/scan
	$(LEVELS_SCAN) --work $(LEVELS_DIR)/scan 2>&1 | tee $(LEVELS_DIR)/scan.txt

# Plant a lane chain one flop short, which only the shift can see
levels-selftest: levels-selftest-scan

levels-selftest-scan:
	mkdir -p $(LEVELS_SELFTEST)
	awk 'NR == 1 { print "chain 0 clk " $$4 - 1 " inverting"; next } NR == 2 { next } { print }' \
	    $(LEVELS_LANE_CHAINS) > $(LEVELS_SELFTEST)/short_chains.txt
	$(call expect_failure,scan-short-chain,$(LEVELS_SCAN) --block-chains $(LEVELS_SELFTEST)/short_chains.txt \
	    --work $(LEVELS_SELFTEST)/scan)

# Four-state reset check of the routed top with both lanes' netlists
LEVELS_XCHECK = python3 scripts/xcheck.py --netlist $(LEVELS_TOP_NETLIST) --block-netlist $(LEVELS_LANE_NETLIST) \
    --simulator "$(SIMULATE_GATES)"

levels-xcheck:
	mkdir -p $(LEVELS_DIR)/xcheck
	$(LEVELS_XCHECK) --work $(LEVELS_DIR)/xcheck 2>&1 | tee $(LEVELS_DIR)/xcheck.txt

# Cut the lane's reset at its input buffer, which must leave outputs unknown
levels-selftest: levels-selftest-xcheck

levels-selftest-xcheck:
	mkdir -p $(LEVELS_SELFTEST)
	sed 's/\.A(reset)/.A(1'"'"'bx)/' $(LEVELS_LANE_NETLIST) > $(LEVELS_SELFTEST)/lane_no_reset.v
	! cmp -s $(LEVELS_LANE_NETLIST) $(LEVELS_SELFTEST)/lane_no_reset.v
	$(call expect_failure,xcheck-lane-reset-cut,$(LEVELS_XCHECK) --block-netlist $(LEVELS_SELFTEST)/lane_no_reset.v \
	    --work $(LEVELS_SELFTEST)/xcheck)

# Summed static drop at each lane
# Both drops come from the levels' whole sign-off runs, the top's with each
# lane's own current, since the flow's analysis stops on M8 and M9 without
# resistance. The check fails when either run's IR folder is missing.
LEVELS_TOP_IR ?= $(SIGNOFF_OUT)/top/ir
LEVELS_DROP = python3 scripts/levels_drop.py --lane-ir $(LEVELS_LANE_IR) --top-ir $(LEVELS_TOP_IR)

levels-drop:
	mkdir -p $(LEVELS_DIR)
	$(LEVELS_DROP) 2>&1 | tee $(LEVELS_DIR)/drop.txt

# Take the lane's IR folder away
levels-selftest: levels-selftest-drop

levels-selftest-drop:
	mkdir -p $(LEVELS_SELFTEST)
	$(call expect_failure,drop-missing-lane-ir,$(LEVELS_DROP) --lane-ir $(LEVELS_SELFTEST)/no-ir)
	$(call expect_failure,drop-over-bound,$(LEVELS_DROP) --bound 1.5)

# Deck markers on the memories inside the lanes
# At the top, the deck does not take the lanes' memories as their LEF pins,
# as it does at the lane's level, so the M5 grid's vias onto their M4 pins
# break M4.W.3 there. The check places every marker of that rule on a memory
# of a lane, and fails on one elsewhere. The self-test moves one marker into
# the middle region, between the lanes.
LEVELS_DRC_RULE ?= M4.W.3
LEVELS_DRC_VIOLATIONS ?= $(SIGNOFF_OUT)/top/drc/violations.txt
LEVELS_DRC_MARKERS = python3 scripts/nested_macro_markers.py --rule $(LEVELS_DRC_RULE) --top-def $(LEVELS_TOP_DEF) \
    --block-def $(LEVELS_LANE_DEF) --lef $(LANE_LEF) $(LAYOUT_LEFS)

levels-drc-memories:
	$(LEVELS_DRC_MARKERS) --violations $(LEVELS_DRC_VIOLATIONS) 2>&1 | tee $(LEVELS_DIR)/drc_memories.txt

levels-selftest: levels-selftest-drc

levels-selftest-drc:
	mkdir -p $(LEVELS_SELFTEST)
	awk '!moved && $$1 == "$(LEVELS_DRC_RULE)" { $$2 = 208.7; $$4 = 208.7; $$3 = 80.0; $$5 = 80.1; moved = 1 } { print }' \
	    $(LEVELS_DRC_VIOLATIONS) \
	    > $(LEVELS_SELFTEST)/violations.txt
	$(call expect_failure,drc-marker-off-memory,$(LEVELS_DRC_MARKERS) --violations $(LEVELS_SELFTEST)/violations.txt)
