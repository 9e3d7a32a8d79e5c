# 1.60 GHz speed grade hand-off and own checks

.PHONY: 1g6-handoff 1g6-lef-compare 1g6-lef-compare-selftest 1g6-scan-sim 1g6-scan-sim-selftest \
    1g6-xcheck 1g6-xcheck-rtl 1g6-xcheck-netlist 1g6-xcheck-selftest 1g6-checks 1g6-checks-selftest \
    1g6-handoff-sdc-check 1g6-handoff-sdc-check-selftest 1g6-own

# Layout to hand off and check
# The hand-off and the checks read the database after the ECO stage. With
# G6_FROM=base they read the baseline instead: the released RTL under the
# speed grade's constraints, placed and routed in A0's floorplan by A0's
# flow. The baseline's folders are never written, so its parasitics are
# extracted into the hand-off folder, and its views carry its name.
G6_FROM ?= eco
G6_WORK := $(BUILD)/1g6/handoff
G6_CHECK_WORK := $(BUILD)/1g6/checks/$(G6_FROM)

ifeq ($(G6_FROM),eco)
G6_SYNTH_NETLIST := $(BUILD)/1g6/synth/$(TOP).v
G6_LAYOUT_RESULTS := $(BUILD)/1g6/flow/results/asap7/$(TOP)/base
G6_HANDOFF_ODB := $(BUILD)/1g6/eco/amla_bvh_1g6.odb
G6_HANDOFF_DEF := $(BUILD)/1g6/eco/amla_bvh_1g6.def
G6_HANDOFF_GDS := $(BUILD)/1g6/eco/amla_bvh_1g6.gds
G6_HANDOFF_NETLIST := $(BUILD)/1g6/eco/amla_bvh_1g6.v
G6_HANDOFF_SPEF := $(BUILD)/1g6/eco/amla_bvh_1g6.spef
G6_HANDOFF_OUT := $(G6_WORK)
G6_HANDOFF_REVISION := 1.60 GHz speed grade
else ifeq ($(G6_FROM),base)
G6_SYNTH_NETLIST := $(BUILD)/1g6-base/synth/$(TOP).v
G6_LAYOUT_RESULTS := $(BUILD)/1g6-base/flow/results/asap7/$(TOP)/base
G6_HANDOFF_ODB := $(G6_LAYOUT_RESULTS)/6_final.odb
G6_HANDOFF_DEF := $(BUILD)/1g6-base/flow/final.def
G6_HANDOFF_GDS := $(BUILD)/1g6-base/flow/final.gds
G6_HANDOFF_NETLIST := $(G6_LAYOUT_RESULTS)/6_final.v
G6_HANDOFF_SPEF := $(G6_WORK)/base/parasitics/final.spef
G6_HANDOFF_OUT := $(G6_WORK)/base
G6_HANDOFF_REVISION := 1.60 GHz speed grade baseline

# Extract the baseline's parasitics as make a0 does for A0
$(G6_HANDOFF_SPEF): $(G6_HANDOFF_ODB) scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_SPEF=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/extract_parasitics.tcl > $(@D)/final_spef.log 2>&1 \
	    || { tail -n 20 $(@D)/final_spef.log; exit 1; }
else
$(error G6_FROM must be eco or base, not '$(G6_FROM)')
endif

G6_PLACED_DEF := $(G6_LAYOUT_RESULTS)/3_place.def
G6_HANDOFF_SCAN_CHAINS := $(G6_LAYOUT_RESULTS)/scan_chains.txt
G6_HANDOFF_SDC := constraints/amla_bvh_1g6.sdc
G6_HANDOFF_SDC_FILES := $(G6_HANDOFF_SDC)
G6_HANDOFF_CHECK_OUT := $(G6_HANDOFF_OUT)/check

# Hand-off views
# The released rules write every view, named after the level, and the
# committed files are redone whenever the layout that they come from is
# switched, since the two layouts' files carry unrelated dates.
$(eval $(call handoff_revision,1g6,G6_HANDOFF))

1g6-handoff: handoff-1g6

$(G6_WORK)/layout.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(G6_FROM)' | cmp -s - $@ || { echo '$(G6_FROM)' > $@; echo "1g6-handoff: views from the $(G6_FROM) layout"; }

$(HANDOFF_COMMITTED_1g6): $(G6_WORK)/layout.txt

# Stand-alone constraints check and its self-test
# The self-test moves the node_ready budget of the SS file from 280 to
# 290 ps.
$(eval $(call handoff_sdc_selftest,1g6,G6_HANDOFF,1g6-handoff-sdc-check-selftest,$(G6_HANDOFF_OUT)/selftest/sdc,280,290))

1g6-handoff-sdc-check: handoff-sdc-check-1g6 1g6-handoff-sdc-check-selftest

# Footprint and pins against the released abstract
# The speed grade drops into the released block's place in the chip
# floorplan. The released abstract is read as committed and is no
# prerequisite, because its own rule would rebuild A0's views. The
# self-test moves one node pin by one M5 track.
G6_RELEASED_LEF := $(HANDOFF_DIR)/a0/amla_bvh_a0.lef
G6_LEF := $(HANDOFF_DIR)/1g6/amla_bvh_1g6.lef
G6_LEF_SELFTEST := $(G6_CHECK_WORK)/lef-selftest
G6_LEF_MOVED_PIN := node_data[0]

1g6-lef-compare: $(G6_LEF) scripts/lef_compare.py
	python3 scripts/lef_compare.py --released $(G6_RELEASED_LEF) --lef $(G6_LEF)

1g6-lef-compare-selftest: $(G6_LEF) scripts/lef_compare.py
	mkdir -p $(G6_LEF_SELFTEST)
	python3 scripts/lef_compare.py --lef $(G6_LEF) --move '$(G6_LEF_MOVED_PIN)' 0.048 0 --out $(G6_LEF_SELFTEST)/moved.lef
	if python3 scripts/lef_compare.py --released $(G6_RELEASED_LEF) --lef $(G6_LEF_SELFTEST)/moved.lef \
	    > $(G6_LEF_SELFTEST)/compare.log 2>&1; then \
	    cat $(G6_LEF_SELFTEST)/compare.log; echo "1g6-lef-compare-selftest: the moved pin passed"; exit 1; \
	fi
	grep '^lef-compare: \(FAIL\|  \)' $(G6_LEF_SELFTEST)/compare.log
	grep -qF 'lef-compare:   $(G6_LEF_MOVED_PIN) moved' $(G6_LEF_SELFTEST)/compare.log
	@echo "1g6-lef-compare-selftest: the moved $(G6_LEF_MOVED_PIN) fails, as it must"

# Scan shift simulation of the routed netlist, and its self-test
# A copy of the chain list with chain 2's polarity turned must fail.
G6_SCAN_WORK := $(G6_CHECK_WORK)/scan
G6_SCAN_SIM = python3 scripts/scan_sim.py --netlist $(G6_HANDOFF_NETLIST) --simulator "$(SIMULATE_GATES)"

1g6-scan-sim: $(G6_HANDOFF_NETLIST) $(G6_HANDOFF_SCAN_CHAINS)
	$(G6_SCAN_SIM) --chains $(G6_HANDOFF_SCAN_CHAINS) --work $(G6_SCAN_WORK)/final

1g6-scan-sim-selftest: $(G6_HANDOFF_NETLIST) $(G6_HANDOFF_SCAN_CHAINS)
	mkdir -p $(G6_SCAN_WORK)/selftest
	sed -E -e '/^chain 2 /{s/ not inverting$$/ turned/; s/ inverting$$/ not inverting/; s/ turned$$/ inverting/}' \
	    $(G6_HANDOFF_SCAN_CHAINS) > $(G6_SCAN_WORK)/selftest/scan_chains.txt
	if $(G6_SCAN_SIM) --chains $(G6_SCAN_WORK)/selftest/scan_chains.txt --work $(G6_SCAN_WORK)/selftest/run \
	    > $(G6_SCAN_WORK)/selftest/scan.log 2>&1; then \
	    tail -n 12 $(G6_SCAN_WORK)/selftest/scan.log; echo "1g6-scan-sim-selftest: the turned chain passed"; exit 1; \
	fi
	tail -n 12 $(G6_SCAN_WORK)/selftest/scan.log
	grep -q 'chain 2 does not shift as listed' $(G6_SCAN_WORK)/selftest/scan.log
	@echo "1g6-scan-sim-selftest: the turned chain 2 fails, as it must"

# Reset X-check of the RTL and the synthesized netlist, and its self-test
# The RTL is the speed grade's copy. In the self-test the core reset's port
# register of a copy of the netlist reads an unknown, so the core never
# leaves reset and its outputs stay unknown.
G6_XCHECK_WORK := $(G6_CHECK_WORK)/xcheck

1g6-xcheck: 1g6-xcheck-rtl 1g6-xcheck-netlist

1g6-xcheck-rtl: $(G6_FILES)
	python3 scripts/xcheck.py --files $(G6_FILES) --work $(G6_XCHECK_WORK)/rtl --simulator "$(SIMULATE)"

1g6-xcheck-netlist: $(G6_SYNTH_NETLIST)
	python3 scripts/xcheck.py --netlist $(G6_SYNTH_NETLIST) --work $(G6_XCHECK_WORK)/netlist --simulator "$(SIMULATE_GATES)"

1g6-xcheck-selftest: $(G6_SYNTH_NETLIST)
	mkdir -p $(G6_XCHECK_WORK)/selftest
	sed -e 's/\.D(rst_n)/.D(1'"'"'bx)/' $(G6_SYNTH_NETLIST) > $(G6_XCHECK_WORK)/selftest/netlist.v
	test "$$(diff $(G6_SYNTH_NETLIST) $(G6_XCHECK_WORK)/selftest/netlist.v | grep -c '^>')" = 1
	if python3 scripts/xcheck.py --netlist $(G6_XCHECK_WORK)/selftest/netlist.v --work $(G6_XCHECK_WORK)/selftest/run \
	    --simulator "$(SIMULATE_GATES)" > $(G6_XCHECK_WORK)/selftest/xcheck.log 2>&1; then \
	    tail -n 12 $(G6_XCHECK_WORK)/selftest/xcheck.log; echo "1g6-xcheck-selftest: the unknown reset passed"; exit 1; \
	fi
	tail -n 12 $(G6_XCHECK_WORK)/selftest/xcheck.log
	grep -q '^XCHECK FAIL' $(G6_XCHECK_WORK)/selftest/xcheck.log
	@echo "1g6-xcheck-selftest: the netlist with an unknown core reset fails, as it must"

# Shares, clock trees and utilization
# Each stage and corner is judged in a session of its own, in OpenROAD on
# the DEF as sign-off reads it: the scan netlist in the released core, the
# placed DEF, and the routed DEF with its parasitics at SS, FF and TT. The
# memories have one typical view, which every corner reads.
G6_CHECK_CORNERS := SS FF TT
G6_CHECK_REPORTS := outline placed $(addprefix routed_,$(G6_CHECK_CORNERS))
G6_CHECK_LIBERTY_SS := $(LIBERTY)
G6_CHECK_LIBERTY_FF := $(subst _SS_,_FF_,$(LIBERTY))
G6_CHECK_LIBERTY_TT := $(subst _SS_,_TT_,$(LIBERTY))
G6_CHECK_LAYOUT_outline := $(G6_SYNTH_NETLIST)
G6_CHECK_LAYOUT_placed := $(G6_PLACED_DEF)
G6_CHECK_LAYOUT_routed := $(G6_HANDOFF_DEF)
G6_CHECK_CORE := $(shell sed -n 's/^export CORE_AREA *= *//p' $(LAYOUT_DIR)/config.mk)
G6_CHECK_DIE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(LAYOUT_DIR)/config.mk))
G6_CHECK_SCRIPTS := scripts/block_checks.tcl scripts/lane_check_faults.tcl

# The design review (row 36) starts the speed grade's scan netlist at 63 to
# 66% of the released core, and the check holds it to the upper end.
G6_OUTLINE_UTILIZATION := 66

# Run one stage or corner
# Arguments: stage, corner or nothing, report, fault or nothing.
G6_CHECK = BLOCK_CHECK_STAGE=$(1) BLOCK_CHECK_CORNER=$(2) BLOCK_CHECK_REPORT=$(abspath $(3)) BLOCK_CHECK_FAULT=$(4) \
    BLOCK_CHECK_LAYOUT=$(G6_CHECK_LAYOUT_$(1)) BLOCK_CHECK_LEFS="$(LAYOUT_LEFS)" BLOCK_CHECK_TOP=$(TOP) \
    BLOCK_CHECK_LIBERTY="$(G6_CHECK_LIBERTY_$(2))" BLOCK_CHECK_SPEF=$(G6_HANDOFF_SPEF) BLOCK_CHECK_SDC=$(G6_HANDOFF_SDC) \
    BLOCK_CHECK_CORE="$(G6_CHECK_CORE)" BLOCK_CHECK_DIE="$(G6_CHECK_DIE)" BLOCK_CHECK_OUTLINE_LIMIT=$(G6_OUTLINE_UTILIZATION) \
    BLOCK_CHECK_FAULTS=scripts/lane_check_faults.tcl SCAN_FLOP_MASTER=SDFHx1_ASAP7_75t_L PLAIN_FLOP_PATTERN='DFFHQN*' \
    $(HANDOFF_SDC_TIMER) -exit -no_init -threads 2 scripts/block_checks.tcl > $(3:.txt=.log) 2>&1

$(G6_CHECK_WORK)/outline.txt: $(G6_SYNTH_NETLIST) $(G6_CHECK_SCRIPTS) FORCE
	mkdir -p $(@D)
	$(call G6_CHECK,outline,,$@) || true

$(G6_CHECK_WORK)/placed.txt: $(G6_PLACED_DEF) $(G6_CHECK_SCRIPTS) FORCE
	mkdir -p $(@D)
	$(call G6_CHECK,placed,,$@) || true

$(G6_CHECK_WORK)/routed_%.txt: $(G6_HANDOFF_DEF) $(G6_HANDOFF_SPEF) $(G6_HANDOFF_SDC) $(G6_CHECK_SCRIPTS) FORCE
	mkdir -p $(@D)
	$(call G6_CHECK,routed,$*,$@) || true

# Gather the sessions' verdicts
# A session that stopped early leaves no count line, which fails.
1g6-checks:
	rm -f $(foreach report,$(G6_CHECK_REPORTS),$(G6_CHECK_WORK)/$(report).txt)
	$(MAKE) --no-print-directory -j2 $(foreach report,$(G6_CHECK_REPORTS),$(G6_CHECK_WORK)/$(report).txt)
	status=0; for report in $(G6_CHECK_REPORTS); do \
	    file=$(G6_CHECK_WORK)/$$report.txt; \
	    if ! tail -n 1 $$file 2>/dev/null | grep -q '^[0-9]* passed, 0 failed$$'; then \
	        echo "1g6-checks: $$report failed, log $(G6_CHECK_WORK)/$$report.log"; status=1; \
	    fi; \
	done; \
	cat $(foreach report,$(G6_CHECK_REPORTS),$(G6_CHECK_WORK)/$(report).txt) > $(G6_CHECK_WORK)/checks.txt; \
	grep '^\(PASS\|FAIL\)' $(G6_CHECK_WORK)/checks.txt; \
	echo "$$(grep -c '^PASS' $(G6_CHECK_WORK)/checks.txt) passed, $$(grep -c '^FAIL' $(G6_CHECK_WORK)/checks.txt) failed"; \
	exit $$status

# Check that each check fails on its planted fault
# Each fault is planted in the loaded layout of the session that judges its
# rule, and that rule must fail there.
G6_CHECK_FAULTS := slvt hold slew skew utilization
G6_FAULT_SESSION_slvt := routed SS
G6_FAULT_SESSION_hold := routed SS
G6_FAULT_SESSION_slew := routed TT
G6_FAULT_SESSION_skew := routed SS
G6_FAULT_SESSION_utilization := outline
G6_FAULT_CHECK_slvt := SLVT share
G6_FAULT_CHECK_hold := hold buffers
G6_FAULT_CHECK_slew := clock transition at TT
G6_FAULT_CHECK_skew := skew of clk at SS
G6_FAULT_CHECK_utilization := utilization at the outline

$(G6_CHECK_WORK)/selftest/%.txt: $(G6_CHECK_LAYOUT_outline) $(G6_CHECK_LAYOUT_routed) $(G6_HANDOFF_SPEF) $(G6_CHECK_SCRIPTS) FORCE
	mkdir -p $(@D)
	if $(call G6_CHECK,$(word 1,$(G6_FAULT_SESSION_$*)),$(word 2,$(G6_FAULT_SESSION_$*)),$@,$*); then \
	    grep -h '^\(PASS\|FAIL\)' $@; echo "1g6-checks-selftest: the $* fault passed"; exit 1; \
	fi
	grep '^FAIL' $@
	grep -q '^FAIL $(G6_FAULT_CHECK_$*):' $@

1g6-checks-selftest:
	$(MAKE) --no-print-directory -j2 $(foreach fault,$(G6_CHECK_FAULTS),$(G6_CHECK_WORK)/selftest/$(fault).txt)
	@echo "1g6-checks-selftest: each planted fault fails its check, as it must"

# Every own check of the speed grade, in order
1g6-own: 1g6-lef-compare 1g6-lef-compare-selftest 1g6-scan-sim 1g6-scan-sim-selftest 1g6-xcheck 1g6-xcheck-selftest \
    1g6-checks 1g6-checks-selftest 1g6-handoff-sdc-check
