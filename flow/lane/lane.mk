# Lane level of the dual-lane derivative

# The lane is hardened once and placed twice in the two-lane top. Its RTL
# is the derivative's copy, the released RTL with the patches of rtl/dual,
# so synthesis waits for make dual-rtl to write that copy and its file list.
LANE_TOP := amla_lane
LANE_FILES ?= $(BUILD)/dual/rtl/files.f
LANE_SDC := constraints/amla_lane.sdc
LANE_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(LANE_FILES) 2>/dev/null)
LANE_THREADS := 8

# Outputs
LANE_BUILD := $(BUILD)/lane
LANE_SYNTH_DIR := $(LANE_BUILD)/synth
LANE_NETLIST := $(LANE_SYNTH_DIR)/$(LANE_TOP).v

.PHONY: lane-synth lane-report-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-picture \
        lane-clock-report lane-hold-report lane-check-floorplan lane-equivalence lane-scan-sim lane-views \
        lane-checks lane-checks-selftest lane-scan-sim-final lane-scan-sim-selftest lane-equivalence-final \
        lane-equivalence-selftest lane-own lane-own-selftest lane-signoff

# Synthesis
lane-synth: $(LANE_NETLIST)

$(LANE_SYNTH_DIR)/inputs.sha256: $(LANE_FILES) FORCE
	$(call stamp,$(LANE_FILES) $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY),$(SYNTH_VERSION))

$(LANE_NETLIST): $(LANE_SYNTH_DIR)/inputs.sha256
	rm -rf $(LANE_SYNTH_DIR)/stages $(LANE_SYNTH_DIR)/reports
	$(SYNTHESIZE) $(LANE_TOP) $(LANE_FILES) $(LANE_SDC) $(LANE_SYNTH_DIR) $(LANE_THREADS) $(LIBERTY) \
	    2>&1 | tee $(LANE_SYNTH_DIR)/synth.log

# Synthesis figures
lane-report-synth: $(LANE_SYNTH_DIR)/figures.txt
	@cat $<
	@tail -n +2 $(LANE_SYNTH_DIR)/reports/results.txt

$(LANE_SYNTH_DIR)/figures.sha256: $(LANE_NETLIST) FORCE
	$(call stamp,$(LANE_NETLIST) scripts/report_synth.py,)

$(LANE_SYNTH_DIR)/figures.txt: $(LANE_SYNTH_DIR)/figures.sha256
	python3 scripts/report_synth.py $(LANE_NETLIST) --liberty $(LIBERTY) --json $(LANE_SYNTH_DIR)/figures.json > $@

# Layout
# The lane runs the OpenROAD flow with its own settings in flow/lane/ and
# the A0 scripts of flow/ that serve it unchanged.
LANE_LAYOUT_DIR := flow/lane
LANE_LAYOUT_WORK := $(LANE_BUILD)/flow
LANE_RESULTS = $(LANE_LAYOUT_WORK)/results/asap7/$(LANE_TOP)/base
LANE_REPORTS = $(LANE_LAYOUT_WORK)/reports/asap7/$(LANE_TOP)/base
LANE_SETTINGS = $(LANE_LAYOUT_DIR)/config.mk flow/layer_rc.tcl

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LANE_LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(LANE_LAYOUT_WORK)) \
    LANE_NETLIST=$(abspath $(LANE_NETLIST)) LANE_SDC=$(abspath $(LANE_SDC)) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(LANE_THREADS)

# Floorplan, pins, macros, taps, power grid and the scan swap
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_LAYOUT_WORK)/floorplan.sha256: $(LANE_NETLIST) FORCE
	$(call stamp,$(LANE_NETLIST) $(LANE_SDC) $(LANE_SETTINGS) \
	    $(addprefix $(LANE_LAYOUT_DIR)/,pins.tcl macros.tcl) \
	    $(addprefix flow/,outline.tcl scan_swap.tcl pdn.tcl),$(PLACE_ROUTE_VERSION))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_LAYOUT_WORK)/floorplan.sha256
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-floorplan
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(LANE_RESULTS)/2_floorplan.def) \
	    $(LANE_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def

# Placement with scan stitching, then timing, limits and congestion
lane-place: $(LANE_RESULTS)/3_place.odb

$(LANE_LAYOUT_WORK)/place.sha256: $(LANE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_SETTINGS) \
	    $(LANE_LAYOUT_DIR)/global_place_done.tcl \
	    $(LANE_LAYOUT_DIR)/report_place.tcl \
	    $(addprefix flow/,scan_release.tcl scan_stitch.tcl sorter_padding.tcl clock_gates.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(LANE_RESULTS)/3_place.odb: $(LANE_LAYOUT_WORK)/place.sha256
	$(LANE_FLOW) do-place
	$(LANE_FLOW) run RUN_SCRIPT=$(abspath $(LANE_LAYOUT_DIR)/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	@cat $(LANE_REPORTS)/3_place_setup.txt

# Clock tree, memory clocks and the repair after the tree
lane-cts: $(LANE_RESULTS)/4_cts.odb

$(LANE_LAYOUT_WORK)/cts.sha256: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(LANE_SETTINGS) \
	    $(addprefix $(LANE_LAYOUT_DIR)/,clock_tree.mk clock_tree_done.tcl) \
	    $(addprefix flow/,clock_tree_start.tcl delay_cells.tcl report_timing.tcl),$(PLACE_ROUTE_VERSION))

$(LANE_RESULTS)/4_cts.odb: $(LANE_LAYOUT_WORK)/cts.sha256
	$(LANE_FLOW) do-cts
	@cat $(LANE_REPORTS)/4_cts_timing.txt

# Global route with the repair on its parasitics
lane-grt: $(LANE_RESULTS)/5_1_grt.odb

$(LANE_LAYOUT_WORK)/grt.sha256: $(LANE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(LANE_RESULTS)/4_cts.odb $(LANE_SETTINGS) \
	    $(addprefix flow/,global_route.mk global_route_start.tcl global_route_done.tcl delay_cells.tcl report_timing.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_LAYOUT_WORK)/grt.sha256
	$(LANE_FLOW) do-5_1_grt
	@cat $(LANE_REPORTS)/5_1_grt_timing.txt

# Detailed route, fill, the routed report, the GDS and the parasitics
# Sign-off reads the DEF and the GDS at the paths that its [files] table
# names. ASAP7 has one extraction rule set, so one SPEF serves both corners.
LANE_ODB = $(LANE_RESULTS)/6_final.odb
LANE_DEF = $(LANE_LAYOUT_WORK)/final.def
LANE_GDS = $(LANE_LAYOUT_WORK)/final.gds
LANE_SPEF = $(LANE_LAYOUT_WORK)/final.spef
LANE_FINAL_NETLIST = $(LANE_RESULTS)/6_final.v

lane-route: $(LANE_GDS) $(LANE_SPEF)

$(LANE_LAYOUT_WORK)/route.sha256: $(LANE_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(LANE_RESULTS)/5_1_grt.odb $(LANE_SETTINGS) \
	    $(addprefix flow/,detail_route.mk detail_route_start.tcl report_final.tcl report_timing.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(LANE_RESULTS)/6_final.gds: $(LANE_LAYOUT_WORK)/route.sha256
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(LANE_FLOW) do-gds
	$(LANE_FLOW) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_timing
	cp $(LANE_RESULTS)/6_final.def $(LANE_DEF)

# Stream the GDS without dates, so that a rebuild gives the same file
$(LANE_GDS): $(LANE_RESULTS)/6_final.gds scripts/clear_gds_dates.py scripts/gds_stream.py
	python3 scripts/clear_gds_dates.py --in $< --out $@

$(LANE_DEF): $(LANE_GDS)

$(LANE_SPEF): $(LANE_GDS) scripts/extract_parasitics.tcl
	LAYOUT_ODB=$(LANE_ODB) LAYOUT_SPEF=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD_EXE) -exit -no_init -threads $(LANE_THREADS) scripts/extract_parasitics.tcl \
	    > $(LANE_LAYOUT_WORK)/final_spef.log 2>&1 || { tail -n 20 $(LANE_LAYOUT_WORK)/final_spef.log; exit 1; }

# Pictures of the placed lane and its congestion, drawn by OpenROAD
lane-picture: $(LANE_RESULTS)/3_place.odb scripts/layout_image.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LANE_RESULTS)/3_place.def \
	    LAYOUT_IMAGE=$(LANE_REPORTS)/3_place_layout.png \
	    LAYOUT_CONGESTION_IMAGE=$(LANE_REPORTS)/3_place_congestion.png \
	    LAYOUT_IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl

# Clock skew, insertion delay and hold buffer share of one lane stage
LANE_REPORT_STAGE ?= 5_1_grt

lane-clock-report: $(LANE_RESULTS)/$(LANE_REPORT_STAGE).odb
	CLOCK_REPORT_STAGE=$(LANE_REPORT_STAGE) $(LANE_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=$(LANE_REPORT_STAGE)_clock_report

lane-hold-report: $(LANE_RESULTS)/$(LANE_REPORT_STAGE).odb
	HOLD_REPORT_STAGE=$(LANE_REPORT_STAGE) $(LANE_FLOW) run RUN_SCRIPT=$(abspath scripts/hold_report.tcl) \
	    RUN_LOG_NAME_STEM=$(LANE_REPORT_STAGE)_hold_report

# Lane floorplan against the grids that both copies share with the top
lane-check-floorplan: $(LANE_RESULTS)/2_floorplan.odb
	python3 scripts/check_lane_floorplan.py --def $(LANE_RESULTS)/2_floorplan.def \
	    --config $(LANE_LAYOUT_DIR)/config.mk --lef $(LAYOUT_LEFS)

# Equivalence of the lane netlist
# The lane has one clock. Its RTL ties scan_out low and the layout drives it
# from the chains, so the proofs leave scan_out out.
LANE_EQUIVALENCE_DIR := $(LANE_BUILD)/equivalence
LANE_SCAN_OUTPUTS := scan_out

lane-equivalence: $(LANE_EQUIVALENCE_DIR)/passed

$(LANE_EQUIVALENCE_DIR)/inputs.sha256: $(LANE_NETLIST) FORCE
	$(call stamp,$(LANE_NETLIST) $(LANE_SYNTH_DIR)/words.v $(LANE_FILES) $(LANE_RTL) $(PROVE_SCRIPT) tools/tools.mk $(LIBERTY),$(PROVE_VERSION))

$(LANE_EQUIVALENCE_DIR)/passed: $(LANE_EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(PROVE) --top $(LANE_TOP) --netlist $(LANE_NETLIST) --words $(LANE_SYNTH_DIR)/words.v --free --files $(LANE_FILES) \
	    --stages $(LANE_SYNTH_DIR)/stages --liberty $(LIBERTY) --work $(LANE_EQUIVALENCE_DIR)/job --threads $(LANE_THREADS) \
	    --clocks clk --scan-outputs $(LANE_SCAN_OUTPUTS) 2>&1 | tee $(LANE_EQUIVALENCE_DIR)/equivalence.log
	cp $< $@

# Scan shift simulation of the placed lane
# The shift testbench holds the same chain count.
LANE_SCAN_DIR := $(LANE_BUILD)/scan
LANE_SCAN_CHAIN_COUNT := 7

$(LANE_SCAN_DIR)/3_place.v: $(LANE_RESULTS)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LANE_RESULTS)/3_place.def LAYOUT_NETLIST=$@ \
	    openroad -exit -no_init -threads 4 scripts/write_netlist.tcl

lane-scan-sim: $(LANE_SCAN_DIR)/3_place.v
	python3 scripts/scan_sim.py --netlist $< --chains $(LANE_RESULTS)/scan_chains.txt \
	    --work $(LANE_SCAN_DIR)/run --simulator "$(SIMULATE_GATES)" --chain-count $(LANE_SCAN_CHAIN_COUNT) \
	    --bench tests/scan/amla_lane_scan_tb.sv --bench-top amla_lane_scan_tb

# Scan shift simulation of the routed lane, and its self-test
# A copy of the chain list with chain 2's polarity turned must fail.
lane-scan-sim-final: $(LANE_GDS)
	python3 scripts/scan_sim.py --netlist $(LANE_FINAL_NETLIST) --chains $(LANE_RESULTS)/scan_chains.txt \
	    --work $(LANE_SCAN_DIR)/final --simulator "$(SIMULATE_GATES)" --chain-count $(LANE_SCAN_CHAIN_COUNT) \
	    --bench tests/scan/amla_lane_scan_tb.sv --bench-top amla_lane_scan_tb

lane-scan-sim-selftest: $(LANE_GDS)
	mkdir -p $(LANE_SCAN_DIR)/selftest
	sed -E -e '/^chain 2 /{s/ not inverting$$/ turned/; s/ inverting$$/ not inverting/; s/ turned$$/ inverting/}' \
	    $(LANE_RESULTS)/scan_chains.txt > $(LANE_SCAN_DIR)/selftest/scan_chains.txt
	if python3 scripts/scan_sim.py --netlist $(LANE_FINAL_NETLIST) --chains $(LANE_SCAN_DIR)/selftest/scan_chains.txt \
	    --work $(LANE_SCAN_DIR)/selftest/run --simulator "$(SIMULATE_GATES)" --chain-count $(LANE_SCAN_CHAIN_COUNT) \
	    --bench tests/scan/amla_lane_scan_tb.sv --bench-top amla_lane_scan_tb > $(LANE_SCAN_DIR)/selftest/scan.log 2>&1; then \
	    tail -n 12 $(LANE_SCAN_DIR)/selftest/scan.log; echo "lane-scan-sim-selftest: the turned chain passed"; exit 1; \
	fi
	tail -n 12 $(LANE_SCAN_DIR)/selftest/scan.log
	grep -q 'chain 2 does not shift as listed' $(LANE_SCAN_DIR)/selftest/scan.log
	@echo "lane-scan-sim-selftest: the turned chain 2 fails, as it must"

# Equivalence of the routed lane netlist, and its self-test
# The proof pairs every flip-flop with its RTL register, with scan_en held at
# 0. The netlist is copied into the job's own folder, because the prover
# refuses inputs through the build link. In the self-test one inverter of a
# copy becomes a buffer, which the proof must find unequal (exit 1), not
# merely leave open.
LANE_EQUIVALENCE_FINAL_DIR := $(LANE_BUILD)/equivalence-final
LANE_PROVE_FINAL = $(PROVE) --top $(LANE_TOP) --words $(LANE_SYNTH_DIR)/words.v --liberty $(LIBERTY) \
    --threads $(LANE_THREADS) --clocks clk --scan-outputs $(LANE_SCAN_OUTPUTS)

lane-equivalence-final: $(LANE_GDS)
	rm -rf $(LANE_EQUIVALENCE_FINAL_DIR)
	mkdir -p $(LANE_EQUIVALENCE_FINAL_DIR)/input
	cp $(LANE_FINAL_NETLIST) $(LANE_EQUIVALENCE_FINAL_DIR)/input/final.v
	$(LANE_PROVE_FINAL) --netlist $(LANE_EQUIVALENCE_FINAL_DIR)/input/final.v --work $(LANE_EQUIVALENCE_FINAL_DIR)/job \
	    2>&1 | tee $(LANE_EQUIVALENCE_FINAL_DIR)/equivalence.log

lane-equivalence-selftest: $(LANE_GDS)
	rm -rf $(LANE_EQUIVALENCE_FINAL_DIR)-selftest
	mkdir -p $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/input
	awk '!done && $$1 ~ /^INVx1_ASAP7_75t_S?L$$/ && $$2 !~ /clk|clock|cts/ { print "lane-equivalence-selftest: " $$2 " made a buffer" > "/dev/stderr"; \
	    sub(/INVx1_ASAP7_75t_S?L/, "BUFx2_ASAP7_75t_L"); done = 1 } { print }' \
	    $(LANE_FINAL_NETLIST) > $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/input/final.v
	if $(LANE_PROVE_FINAL) --netlist $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/input/final.v \
	    --work $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/job > $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log 2>&1; then \
	    tail -n 5 $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log; echo "lane-equivalence-selftest: the faulty netlist was proved"; exit 1; \
	fi
	tail -n 5 $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log
	grep -q 'paired job failed (exit 1)' $(LANE_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log
	@echo "lane-equivalence-selftest: the faulty netlist is refused, as it must be"

# Shares, clock tree and utilization of the routed lane, and their self-test
# The self-test plants one fault at a time in the loaded database and
# requires the check of that rule to fail.
LANE_CHECK_FAULT_NAMES := slvt hold utilization slew skew
LANE_CHECK_NAMES_slvt := SLVT share
LANE_CHECK_NAMES_hold := hold buffers
LANE_CHECK_NAMES_utilization := utilization
LANE_CHECK_NAMES_slew := clock transition
LANE_CHECK_NAMES_skew := skew at slow
LANE_CHECKS = LANE_SPEF=$(abspath $(LANE_SPEF)) LANE_CHECK_FAULTS=$(abspath scripts/lane_check_faults.tcl) \
    $(LANE_FLOW) run RUN_SCRIPT=$(abspath scripts/lane_checks.tcl)

lane-checks: $(LANE_SPEF)
	LANE_CHECK_REPORT=$(abspath $(LANE_REPORTS)/6_lane_checks.txt) $(LANE_CHECKS) RUN_LOG_NAME_STEM=6_lane_checks

lane-checks-selftest: $(LANE_SPEF)
	for fault in $(LANE_CHECK_FAULT_NAMES); do \
	    report=$(abspath $(LANE_REPORTS))/6_lane_checks_$$fault.txt; \
	    if LANE_CHECK_FAULT=$$fault LANE_CHECK_REPORT=$$report $(LANE_CHECKS) RUN_LOG_NAME_STEM=6_lane_checks_$$fault \
	        > /dev/null 2>&1; then \
	        echo "lane-checks-selftest: the $$fault fault passed"; exit 1; \
	    fi; \
	done
	grep -q '^FAIL $(LANE_CHECK_NAMES_slvt):' $(LANE_REPORTS)/6_lane_checks_slvt.txt
	grep -q '^FAIL $(LANE_CHECK_NAMES_hold):' $(LANE_REPORTS)/6_lane_checks_hold.txt
	grep -q '^FAIL $(LANE_CHECK_NAMES_utilization):' $(LANE_REPORTS)/6_lane_checks_utilization.txt
	grep -q '^FAIL $(LANE_CHECK_NAMES_slew):' $(LANE_REPORTS)/6_lane_checks_slew.txt
	grep -q '^FAIL $(LANE_CHECK_NAMES_skew):' $(LANE_REPORTS)/6_lane_checks_skew.txt
	grep -h '^FAIL' $(foreach fault,$(LANE_CHECK_FAULT_NAMES),$(LANE_REPORTS)/6_lane_checks_$(fault).txt)
	@echo "lane-checks-selftest: each planted fault fails its check, as it must"

# Every check of the lane before it is frozen
lane-own: lane-check-floorplan lane-checks lane-scan-sim-final lane-equivalence-final

lane-own-selftest: lane-checks-selftest lane-scan-sim-selftest lane-equivalence-selftest

# Hand-off views of the routed lane for the top
# The abstract blocks M1 to M8 over the die and M9 between the supply
# straps, which are the lane's supply pins. Each corner's timing view is
# written in a session of its own, from the constraints without their
# driving cells, so that the top counts its clock driver once.
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEW_MODE := func
LANE_VIEW_FILES := $(addprefix $(LANE_VIEWS)/$(LANE_TOP),.lef _ss.lib _ff.lib)
LANE_HANDOFF := handoff/lane

lane-views: $(addprefix $(LANE_HANDOFF)/,$(notdir $(LANE_VIEW_FILES)))

$(LANE_VIEWS)/views.sha256: $(LANE_SPEF) FORCE
	$(call stamp,$(LANE_ODB) $(LANE_SPEF) $(LANE_SDC) $(HANDOFF_VIEW_SCRIPTS) \
	    $(HANDOFF_LIBERTY_ss) $(HANDOFF_LIBERTY_ff),$(PLACE_ROUTE_VERSION) $(LANE_VIEW_MODE))

$(LANE_VIEWS)/$(LANE_TOP)_model.sdc: $(LANE_VIEWS)/views.sha256
	python3 scripts/model_sdc.py --sdc $(LANE_SDC) --out $@

$(LANE_VIEWS)/$(LANE_TOP)_%.lib: $(LANE_VIEWS)/views.sha256 $(LANE_VIEWS)/$(LANE_TOP)_model.sdc
	mkdir -p $(@D)/logs
	VIEW_ODB=$(LANE_ODB) VIEW_SPEF=$(LANE_SPEF) VIEW_SDC=$(LANE_VIEWS)/$(LANE_TOP)_model.sdc \
	    VIEW_LIBERTY="$(HANDOFF_LIBERTY_$*)" VIEW_LIBRARY=$(LANE_TOP)_$* VIEW_REVISION=lane \
	    VIEW_OUT=$@ SIGNOFF_MODE=$(LANE_VIEW_MODE) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_timing_view.tcl 2>&1 | tee $(@D)/logs/$*.log

$(LANE_VIEWS)/$(LANE_TOP).lef: $(LANE_VIEWS)/views.sha256
	mkdir -p $(@D)/logs
	VIEW_ODB=$(LANE_ODB) VIEW_REVISION=lane VIEW_OUT=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_abstract.tcl 2>&1 | tee $(@D)/logs/lef.log

$(addprefix $(LANE_HANDOFF)/,$(notdir $(LANE_VIEW_FILES))): $(LANE_HANDOFF)/%: $(LANE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# Whole sign-off of the lane
# It reads the routed DEF and GDS and the views, so the views come first.
LANE_SIGNOFF_ARGS ?=

lane-signoff: lane-route lane-views
	$(call signoff_whole,signoff/$(LANE_TOP).toml $(LANE_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lane)
