# Top level of the dual-lane derivative

# The top is amla_bvh at two lanes with both lanes as hardened blocks. It is
# synthesized from the derivative's RTL less the lane's own modules, so the
# lane instances resolve to the lane's timing view.
TOP_BUILD := $(BUILD)/top
TOP_SDC := constraints/amla_bvh_dual.sdc
TOP_THREADS ?= 6
TOP_MODULES := amla_reset_pipeline amla_regs amla_tag_claims amla_event_collector amla_node_arbiter amla_bvh
TOP_SYNTH_DIR := $(TOP_BUILD)/synth
TOP_FILES := $(TOP_SYNTH_DIR)/files.f
TOP_NETLIST := $(TOP_SYNTH_DIR)/$(TOP).v

.PHONY: top-signoff top-lane-views top-synth top-floorplan top-place top-cts top-grt top-route top-picture top-route-picture \
        top-clock-report top-hold-report top-congestion

# Lane views
# TOP_LANE_DIR holds the lane's abstract, its SS and FF views and its GDS.
# Give it the lane's hand-off folder once the lane is released. Until then
# the early views are written here from the lane's trial database.
TOP_LANE_DIR ?= $(TOP_BUILD)/lane
LANE_LEF ?= $(TOP_LANE_DIR)/amla_lane.lef
LANE_LIB_SS ?= $(TOP_LANE_DIR)/amla_lane_ss.lib
LANE_LIB_FF ?= $(TOP_LANE_DIR)/amla_lane_ff.lib
LANE_LIB_TT ?= $(TOP_LANE_DIR)/amla_lane_tt.lib
LANE_GDS ?= $(TOP_LANE_DIR)/amla_lane.gds
TOP_LANE_VIEWS := $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF)

# Early lane views from the trial database
# A trial lane built from the released lane RTL has the released lane's
# ports, and scripts/early_lane_views.py gives its views the derivative's,
# so that the top's netlist links. A trial lane from the derivative's RTL
# keeps its ports. Every figure that rests on these views is an estimate.
LANE_TRIAL ?= $(BUILD)/lane/flow
LANE_TRIAL_RESULTS = $(LANE_TRIAL)/results/asap7/amla_lane/base
LANE_TRIAL_SDC ?= constraints/amla_lane.sdc
EARLY_LANE := $(TOP_BUILD)/lane
EARLY_LANE_LIBERTY_ss := $(LIBERTY)
EARLY_LANE_LIBERTY_ff := $(subst _SS_,_FF_,$(LIBERTY))
EARLY_LANE_LIBERTY_tt := $(subst _SS_,_TT_,$(LIBERTY))

# The typical view serves sign-off's typical corner alone.
top-lane-views: $(EARLY_LANE)/amla_lane.lef $(EARLY_LANE)/amla_lane_ss.lib $(EARLY_LANE)/amla_lane_ff.lib \
    $(EARLY_LANE)/amla_lane_tt.lib $(EARLY_LANE)/amla_lane.gds

# The trial is the lane's own routed layout unless LANE_TRIAL names another,
# so the lane is routed and its parasitics written first.
$(EARLY_LANE)/trial.sha256: $(if $(filter $(LANE_LAYOUT_WORK),$(LANE_TRIAL)),$(LANE_GDS) $(LANE_SPEF)) FORCE
	$(call stamp,$(LANE_TRIAL_RESULTS)/6_final.odb $(LANE_TRIAL_RESULTS)/6_final.spef \
	    $(wildcard $(LANE_TRIAL)/final.gds) $(LANE_TRIAL_SDC) \
	    scripts/model_sdc.py scripts/write_timing_view.tcl scripts/write_abstract.tcl scripts/early_lane_views.py,$(LAYOUT_VERSION))

$(EARLY_LANE)/amla_lane_model.sdc: $(EARLY_LANE)/trial.sha256
	python3 scripts/model_sdc.py --sdc $(LANE_TRIAL_SDC) --out $@

$(EARLY_LANE)/trial.lef: $(EARLY_LANE)/trial.sha256
	mkdir -p $(@D)/logs
	VIEW_ODB=$(LANE_TRIAL_RESULTS)/6_final.odb VIEW_REVISION=lane-trial VIEW_OUT=$@ \
	    $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/write_abstract.tcl 2>&1 | tee $(@D)/logs/lef.log

# Write each corner's view in a session of its own
$(EARLY_LANE)/trial_%.lib: $(EARLY_LANE)/trial.sha256 $(EARLY_LANE)/amla_lane_model.sdc
	mkdir -p $(@D)/logs
	VIEW_ODB=$(LANE_TRIAL_RESULTS)/6_final.odb VIEW_SPEF=$(LANE_TRIAL_RESULTS)/6_final.spef \
	    VIEW_SDC=$(EARLY_LANE)/amla_lane_model.sdc VIEW_LIBERTY="$(EARLY_LANE_LIBERTY_$*)" \
	    VIEW_LIBRARY=amla_lane_trial_$* VIEW_REVISION=lane-trial VIEW_OUT=$@ SIGNOFF_MODE=func \
	    $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/write_timing_view.tcl 2>&1 | tee $(@D)/logs/$*.log

# Keep the trial's own views beside the adapted ones
.SECONDARY: $(EARLY_LANE)/trial_ss.lib $(EARLY_LANE)/trial_ff.lib $(EARLY_LANE)/trial_tt.lib

$(EARLY_LANE)/amla_lane.lef: $(EARLY_LANE)/trial.lef scripts/early_lane_views.py
	python3 scripts/early_lane_views.py --lef $< --lef-out $@

$(EARLY_LANE)/amla_lane_%.lib: $(EARLY_LANE)/trial_%.lib scripts/early_lane_views.py
	python3 scripts/early_lane_views.py --liberty $< --liberty-out $@ --library amla_lane_$*

# Copy the trial lane's undated GDS, or stream its routed DEF where its flow left none
EARLY_LANE_GDS_WORK := $(EARLY_LANE)/gds
EARLY_LANE_GDS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/lane/config.mk) WORK_HOME=$(abspath $(EARLY_LANE_GDS_WORK)) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=2

$(EARLY_LANE)/amla_lane.gds: $(EARLY_LANE)/trial.sha256
	if [ -f $(LANE_TRIAL)/final.gds ]; then \
	    cp $(LANE_TRIAL)/final.gds $@; \
	else \
	    mkdir -p $(addprefix $(EARLY_LANE_GDS_WORK)/,results logs)/asap7/amla_lane/base; \
	    cp $(LANE_TRIAL_RESULTS)/6_final.def $(EARLY_LANE_GDS_WORK)/results/asap7/amla_lane/base/6_final.def; \
	    $(EARLY_LANE_GDS_FLOW) do-gds; \
	    cp $(EARLY_LANE_GDS_WORK)/results/asap7/amla_lane/base/6_final.gds $@; \
	fi

# Synthesis with both lanes as black boxes
top-synth: $(TOP_NETLIST)

$(TOP_FILES): $(DUAL_FILES) flow/top/top.mk
	mkdir -p $(@D)
	grep -E '/($(shell echo $(TOP_MODULES) | tr ' ' '|'))\.sv$$$$' $< > $@.new
	mv $@.new $@

$(TOP_SYNTH_DIR)/inputs.sha256: $(TOP_FILES) $(LANE_LIB_SS) FORCE
	$(call stamp,$(TOP_FILES) $$(cat $(TOP_FILES)) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY) $(LANE_LIB_SS),$(SYNTH_VERSION))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256
	rm -rf $(TOP_SYNTH_DIR)/stages $(TOP_SYNTH_DIR)/reports
	$(SYNTHESIZE) $(TOP) $(TOP_FILES) $(TOP_SDC) $(TOP_SYNTH_DIR) $(TOP_THREADS) $(LIBERTY) $(LANE_LIB_SS) \
	    2>&1 | tee $(TOP_SYNTH_DIR)/synth.log

# Layout
TOP_LAYOUT_DIR := flow/top
TOP_LAYOUT_WORK := $(TOP_BUILD)/flow
TOP_RESULTS = $(TOP_LAYOUT_WORK)/results/asap7/$(TOP)_dual/base
TOP_REPORTS = $(TOP_LAYOUT_WORK)/reports/asap7/$(TOP)_dual/base
TOP_SETTINGS = $(TOP_LAYOUT_DIR)/config.mk flow/layer_rc.tcl $(TOP_LANE_VIEWS)
TOP_LEFS = $(filter-out $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(MEMORIES))),$(LAYOUT_LEFS)) $(LANE_LEF)

# Registers of one lane, counted in its routed netlist when a recipe runs
# The register clock is balanced over every register of both levels, and a
# missing netlist leaves the count empty, which stops the clock tree step.
TOP_LANE_NETLIST = $(LANE_RESULTS)/6_final.v
TOP_LANE_REGISTERS = $$(grep -cE '^ *(ASYNC_DFF|DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7' $(TOP_LANE_NETLIST))

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TOP_LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(TOP_LAYOUT_WORK)) \
    TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
    LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB_SS=$(abspath $(LANE_LIB_SS)) LANE_LIB_FF=$(abspath $(LANE_LIB_FF)) \
    LANE_GDS=$(abspath $(LANE_GDS)) LANE_REGISTERS=$(TOP_LANE_REGISTERS) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_THREADS)

# Floorplan, pins, lanes, taps, power grid and the scan swap
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_LAYOUT_WORK)/floorplan.sha256: $(TOP_NETLIST) $(TOP_LANE_VIEWS) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) \
	    $(addprefix $(TOP_LAYOUT_DIR)/,geometry.tcl outline.tcl pins.tcl macros.tcl short_rows.tcl pdn.tcl lane_straps.tcl) flow/scan_swap.tcl, \
	    $(PLACE_ROUTE_VERSION))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_LAYOUT_WORK)/floorplan.sha256
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(TOP_RESULTS)/2_floorplan.def) \
	    $(TOP_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def

# Placement with scan stitching, then timing, limits and congestion
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_LAYOUT_WORK)/place.sha256: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_SETTINGS) \
	    $(addprefix $(TOP_LAYOUT_DIR)/,global_place_done.tcl scan_stitch.tcl port_registers.tcl resize_done.tcl) \
	    $(addprefix flow/,scan_release.tcl ready_tree.tcl report_place.tcl),$(PLACE_ROUTE_VERSION))

$(TOP_RESULTS)/3_place.odb: $(TOP_LAYOUT_WORK)/place.sha256
	$(TOP_FLOW) do-place
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	@cat $(TOP_REPORTS)/3_place_setup.txt

# Clock trees and the repair after the tree
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_LAYOUT_WORK)/cts.sha256: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_LANE_NETLIST) \
	    $(addprefix $(TOP_LAYOUT_DIR)/,clock_tree.mk clock_tree_done.tcl lane_view.tcl) \
	    $(addprefix flow/,clock_tree_start.tcl delay_cells.tcl report_timing.tcl),$(PLACE_ROUTE_VERSION))

$(TOP_RESULTS)/4_cts.odb: $(TOP_LAYOUT_WORK)/cts.sha256
	$(TOP_FLOW) do-cts
	@cat $(TOP_REPORTS)/4_cts_timing.txt

# Global route with the repair on its parasitics
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_LAYOUT_WORK)/grt.sha256: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) \
	    $(addprefix flow/,global_route.mk global_route_start.tcl global_route_done.tcl delay_cells.tcl report_timing.tcl) \
	    $(TOP_LAYOUT_DIR)/global_route_start.tcl $(TOP_LAYOUT_DIR)/global_route_done.tcl, \
	    $(PLACE_ROUTE_VERSION))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_LAYOUT_WORK)/grt.sha256
	$(TOP_FLOW) do-5_1_grt
	@cat $(TOP_REPORTS)/5_1_grt_timing.txt

# Detailed route, the final report and the GDS merged with the lanes'
top-route: $(TOP_LAYOUT_WORK)/final.gds

$(TOP_LAYOUT_WORK)/route.sha256: $(TOP_RESULTS)/5_1_grt.odb $(LANE_GDS) FORCE
	$(call stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETTINGS) $(LANE_GDS) $(TOP_LAYOUT_DIR)/detail_route.mk \
	    $(addprefix flow/,report_final.tcl report_timing.tcl),$(PLACE_ROUTE_VERSION))

$(TOP_RESULTS)/6_final.gds: $(TOP_LAYOUT_WORK)/route.sha256
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(TOP_FLOW) do-gds
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_timing
	cp $(TOP_RESULTS)/6_final.def $(TOP_LAYOUT_WORK)/final.def

# Stream the merged GDS without dates, so that a rebuild gives the same file
$(TOP_LAYOUT_WORK)/final.gds: $(TOP_RESULTS)/6_final.gds scripts/clear_gds_dates.py scripts/gds_stream.py
	python3 scripts/clear_gds_dates.py --in $< --out $@

# Files that the route stage leaves beside its GDS
$(TOP_LAYOUT_WORK)/final.def $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.v 6_final.spef scan_chains.txt): \
    $(TOP_RESULTS)/6_final.gds ;

# Whole sign-off of the top
# Its levels check stands on the lane's whole run, so that runs first.
TOP_SIGNOFF_ARGS ?=

top-signoff: top-route top-lane-views
	$(call signoff_whole,signoff/$(TOP)_dual.toml $(TOP_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/top)

# Pictures of the placed top and its congestion, drawn by OpenROAD
top-picture: $(TOP_RESULTS)/3_place.odb scripts/layout_image.tcl
	LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$(TOP_RESULTS)/3_place.def \
	    LAYOUT_IMAGE=$(TOP_REPORTS)/3_place_layout.png \
	    LAYOUT_CONGESTION_IMAGE=$(TOP_REPORTS)/3_place_congestion.png \
	    LAYOUT_IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2 scripts/layout_image.tcl

# Pictures of the routed top and its congestion
top-route-picture: $(TOP_LAYOUT_WORK)/final.gds scripts/layout_image.tcl
	LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$(TOP_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(TOP_REPORTS)/6_final_layout.png \
	    LAYOUT_CONGESTION_IMAGE=$(TOP_REPORTS)/6_final_congestion.png \
	    LAYOUT_IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 2 scripts/layout_image.tcl
	magick $(TOP_REPORTS)/6_final_layout.png -colors 24 $(TOP_ROUTED_IMAGE)

# The README's picture of the routed top, drawn by top-route-picture
TOP_ROUTED_IMAGE ?= doc/amla_bvh_dual_routed.png

# Clock balance over both levels at one stage
TOP_REPORT_STAGE ?= 4_cts

top-clock-report: $(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb flow/top/clock_report.tcl
	TOP_REPORT_STAGE=$(TOP_REPORT_STAGE) $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/top/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_clock_balance

# Hold buffer share of the top's own cells at one stage
top-hold-report: $(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb
	HOLD_REPORT_STAGE=$(TOP_REPORT_STAGE) $(TOP_FLOW) run RUN_SCRIPT=$(abspath scripts/hold_report.tcl) \
	    RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_hold_report

# Global route overflow by region of the floorplan
# TOP_CONGESTION names the report and its log: 3_place_congestion.rpt and
# 3_report.log for the trial route at placement, congestion.rpt and
# 5_1_grt.log for the global route stage.
TOP_CONGESTION ?= congestion.rpt
TOP_CONGESTION_LOG ?= 5_1_grt.log
TOP_LOGS = $(TOP_LAYOUT_WORK)/logs/asap7/$(TOP)_dual/base

top-congestion: scripts/top_congestion.py
	python3 scripts/top_congestion.py --report $(TOP_REPORTS)/$(TOP_CONGESTION) --outline $(TOP_REPORTS)/2_outline.txt \
	    --log $(TOP_LOGS)/$(TOP_CONGESTION_LOG)

# Floorplan, pins, keep-outs, chains and routing layers of both levels
# The lane's own floorplan is held by lane-check-floorplan. Each input can
# be given on its own, so that the check runs on copies outside the flow.
TOP_CHECK_FLOORPLAN_DEF ?= $(TOP_RESULTS)/2_floorplan.def
TOP_CHECK_FINAL_DEF ?= $(TOP_RESULTS)/6_final.def
TOP_CHECK_OUTLINE ?= $(TOP_REPORTS)/2_outline.txt
TOP_CHECK_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
TOP_CHECK_LANE_DEF ?= $(LANE_RESULTS)/6_final.def
TOP_CHECK_LANE_CHAINS ?= $(LANE_RESULTS)/scan_chains.txt
TOP_CHECK_FLOORPLAN = python3 scripts/check_top_floorplan.py --floorplan-def $(TOP_CHECK_FLOORPLAN_DEF) \
    --routed-def $(TOP_CHECK_FINAL_DEF) --outline $(TOP_CHECK_OUTLINE) --chains $(TOP_CHECK_CHAINS) \
    --lane-lef $(LANE_LEF) --lane-def $(TOP_CHECK_LANE_DEF) --lane-chains $(TOP_CHECK_LANE_CHAINS) \
    --config $(TOP_LAYOUT_DIR)/config.mk --lane-config $(LANE_LAYOUT_DIR)/config.mk --lef $(LAYOUT_LEFS)

.PHONY: top-check-floorplan top-check-floorplan-selftest

top-check-floorplan:
	$(TOP_CHECK_FLOORPLAN)

# Self-test with one planted fault a rule
# Each fault goes into a copy of one input. The rule must pass on the
# clean inputs and fail on the copy, so that the fault is what it finds.
TOP_CHECK_SELFTEST := $(TOP_BUILD)/floorplan-check-selftest

define expect_rule_failure
	@echo "top-check-floorplan-selftest: $(1)"
	@if $(TOP_CHECK_FLOORPLAN) $(3) > $(TOP_CHECK_SELFTEST)/$(1).log 2>&1; then \
	    echo "top-check-floorplan-selftest: FAIL, $(1) passed"; exit 1; fi
	@grep -q '^PASS $(2):' $(TOP_CHECK_SELFTEST)/clean.log || \
	    { echo "top-check-floorplan-selftest: FAIL, the clean inputs already fail '$(2)'"; exit 1; }
	@grep '^FAIL $(2):' $(TOP_CHECK_SELFTEST)/$(1).log || \
	    { tail -n 3 $(TOP_CHECK_SELFTEST)/$(1).log; echo "top-check-floorplan-selftest: FAIL, $(1) missed '$(2)'"; exit 1; }
	@echo "top-check-floorplan-selftest: $(1) failed '$(2)' as it must"
endef

# Move one lane's placement line (lane 0 or 1, by dx and dy in DEF units, to an orientation or none)
move_lane = awk -v lane='[$(1)' -v dx=$(2) -v dy=$(3) -v orientation=$(4) \
    '$$3 == "amla_lane" && index($$2, lane) { $$7 += dx; $$8 += dy; if (orientation != "") $$10 = orientation } { print }'

# Move one pin by dx and dy in DEF units
move_pin = awk -v pin='$(1)' -v dx=$(2) -v dy=$(3) '$$1 == "PINS" { inside = 1 } $$1 == "END" { inside = 0 } \
    $$1 == "-" { current = $$2 } inside && current == pin && $$2 == "FIXED" { $$4 += dx; $$5 += dy } { print }'

# Exchange the clock pins of two flops, named in CLOCK_FLOP and AXI_FLOP
swap_clocks = perl -pe 'BEGIN { ($$clock, $$axi) = @ENV{qw(CLOCK_FLOP AXI_FLOP)} } \
    s/\( \Q$$clock\E CLK \)/( SWAPPED CLK )/; s/\( \Q$$axi\E CLK \)/( $$clock CLK )/; s/\( SWAPPED CLK \)/( $$axi CLK )/'

top-check-floorplan-selftest:
	rm -rf $(TOP_CHECK_SELFTEST) && mkdir -p $(TOP_CHECK_SELFTEST)
	$(TOP_CHECK_FLOORPLAN) > $(TOP_CHECK_SELFTEST)/clean.log 2>&1 || true
	tail -n 1 $(TOP_CHECK_SELFTEST)/clean.log

# Inputs that cannot be read
	$(call expect_rule_failure,missing-outline,inputs,--outline $(TOP_CHECK_SELFTEST)/none.txt)
	sed 's/^END PINS/END PIN/' $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/unparsed_pins.def
	$(call expect_rule_failure,unparsed-pins,inputs,--floorplan-def $(TOP_CHECK_SELFTEST)/unparsed_pins.def)

# Outline and its report
	awk '$$1 == "DIEAREA" { $$7 += 10800 } { print }' $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/stretched.def
	$(call expect_rule_failure,outline-stretched,outline,--floorplan-def $(TOP_CHECK_SELFTEST)/stretched.def)
	sed 's/^middle region: [0-9.]*/middle region: 0.000/' $(TOP_CHECK_OUTLINE) > $(TOP_CHECK_SELFTEST)/outline.txt
	$(call expect_rule_failure,outline-report-changed,outline report,--outline $(TOP_CHECK_SELFTEST)/outline.txt)

# Lanes
	$(call move_lane,1,0,0,N) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/lane1_r0.def
	$(call expect_rule_failure,lane1-in-r0,lane orientation,--floorplan-def $(TOP_CHECK_SELFTEST)/lane1_r0.def)
	$(call move_lane,1,0,270,) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/lane1_row_up.def
	$(call expect_rule_failure,lane1-row-up,lane positions,--floorplan-def $(TOP_CHECK_SELFTEST)/lane1_row_up.def)
	$(call move_lane,1,-10800,0,) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/lane1_west.def
	$(call expect_rule_failure,middle-off-centre,regions,--floorplan-def $(TOP_CHECK_SELFTEST)/lane1_west.def)
	$(call move_lane,1,24,0,) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/lane1_half_track.def
	$(call expect_rule_failure,lane1-half-track,lane north pin tracks,--floorplan-def $(TOP_CHECK_SELFTEST)/lane1_half_track.def)
	$(call move_lane,,0,24,) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/lanes_up.def
	$(call expect_rule_failure,lanes-half-track-up,lane side pin tracks,--floorplan-def $(TOP_CHECK_SELFTEST)/lanes_up.def)
	$(call move_lane,1,48,0,) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/lane1_one_track.def
	$(call expect_rule_failure,lane1-one-track,lane straps,--floorplan-def $(TOP_CHECK_SELFTEST)/lane1_one_track.def)

# Pins
	python3 scripts/pin_order.py --def $(TOP_CHECK_FLOORPLAN_DEF) --swap 'tri0_data[0]' 'tri0_data[1]' \
	    --out $(TOP_CHECK_SELFTEST)/swapped.def
	$(call expect_rule_failure,north-pins-swapped,north pin order,--floorplan-def $(TOP_CHECK_SELFTEST)/swapped.def)
	awk '$$1 == "-" { current = $$2 } current == "tri0_data[5]" { sub(/LAYER M5/, "LAYER M7") } { print }' \
	    $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/pin_on_m7.def
	$(call expect_rule_failure,pin-on-m7,pin layers,--floorplan-def $(TOP_CHECK_SELFTEST)/pin_on_m7.def)
	$(call move_pin,scan_en,$$(awk '$$1 == "DIEAREA" { print $$7 - 84; exit }' $(TOP_CHECK_FLOORPLAN_DEF)),0) \
	    $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/scan_en_east.def
	$(call expect_rule_failure,scan-en-on-east-edge,pin sides,--floorplan-def $(TOP_CHECK_SELFTEST)/scan_en_east.def)
	$(call move_pin,irq,0,40000) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/irq_up.def
	$(call expect_rule_failure,irq-up-the-edge,west pins,--floorplan-def $(TOP_CHECK_SELFTEST)/irq_up.def)
	$(call move_pin,clk,4800,0) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/clk_east.def
	$(call expect_rule_failure,clk-off-centre,clock pins,--floorplan-def $(TOP_CHECK_SELFTEST)/clk_east.def)
	$(call move_pin,tri1_valid,0,100) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/pin_out.def
	$(call expect_rule_failure,pin-out-of-die,pins inside die,--floorplan-def $(TOP_CHECK_SELFTEST)/pin_out.def)
	$(call move_pin,tri0_valid,8,0) $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/pin_off_track.def
	$(call expect_rule_failure,pin-off-track,pin tracks,--floorplan-def $(TOP_CHECK_SELFTEST)/pin_off_track.def)
	$(call move_lane,0,54,0,) $(TOP_CHECK_FINAL_DEF) > $(TOP_CHECK_SELFTEST)/routed_lane0_moved.def
	$(call expect_rule_failure,routed-lane0-moved,routed floorplan,--routed-def $(TOP_CHECK_SELFTEST)/routed_lane0_moved.def)

# Keep-outs
	awk '$$2 == "PLACEMENT" && /COMPONENT/ && index($$0, "[1") { next } { print }' \
	    $(TOP_CHECK_FLOORPLAN_DEF) > $(TOP_CHECK_SELFTEST)/no_halo.def
	$(call expect_rule_failure,lane1-halo-removed,lane halos,--floorplan-def $(TOP_CHECK_SELFTEST)/no_halo.def)
	awk '$$1 == "COMPONENTS" { inside = 1 } inside && !done && $$5 == "PLACED" { $$7 = 5500; $$8 = 50000; done = 1 } { print }' \
	    $(TOP_CHECK_FINAL_DEF) > $(TOP_CHECK_SELFTEST)/cell_in_halo.def
	$(call expect_rule_failure,cell-in-halo,lane keep-outs,--routed-def $(TOP_CHECK_SELFTEST)/cell_in_halo.def)

# Chains
	awk 'NR == 1 { print $$1, $$2, $$3, $$4 - 1, ($$4 % 2 ? "not inverting" : "inverting"); next } NR == 2 { next } { print }' \
	    $(TOP_CHECK_CHAINS) > $(TOP_CHECK_SELFTEST)/short_chains.txt
	$(call expect_rule_failure,chain-one-flop-short,scan chains,--chains $(TOP_CHECK_SELFTEST)/short_chains.txt)
	first_of() { awk -v chain=$$1 '$$1 == "chain" { found = ($$2 == chain); next } found { print $$1; exit }' $(TOP_CHECK_CHAINS); }; \
	CLOCK_FLOP=$$(first_of 14) AXI_FLOP=$$(first_of 15) $(swap_clocks) $(TOP_CHECK_FINAL_DEF) \
	    > $(TOP_CHECK_SELFTEST)/clocks_swapped.def
	$(call expect_rule_failure,chains-cross-clocks,chain clock domains,--routed-def $(TOP_CHECK_SELFTEST)/clocks_swapped.def)

# Routing layers
	awk '$$1 == "NETS" { inside = 1 } inside && !done && $$1 == "NEW" && $$2 == "M7" { $$2 = "M8"; done = 1 } { print }' \
	    $(TOP_CHECK_FINAL_DEF) > $(TOP_CHECK_SELFTEST)/top_wire_on_m8.def
	$(call expect_rule_failure,top-wire-on-m8,top routing layers,--routed-def $(TOP_CHECK_SELFTEST)/top_wire_on_m8.def)
	awk '$$1 == "NETS" { inside = 1 } inside && !done && $$1 == "NEW" && $$2 == "M7" { $$2 = "M8"; done = 1 } { print }' \
	    $(TOP_CHECK_LANE_DEF) > $(TOP_CHECK_SELFTEST)/lane_wire_on_m8.def
	$(call expect_rule_failure,lane-wire-on-m8,lane routing layers,--lane-def $(TOP_CHECK_SELFTEST)/lane_wire_on_m8.def)
	rm -f $(TOP_CHECK_SELFTEST)/*.def
	@echo "top-check-floorplan-selftest: each planted fault fails its rule, as it must"

# Equivalence of the routed top netlist, and its self-test
# Both lanes are cells of the lane's view in the netlist and in the synthesis
# record, so the proof pairs the top's own flip-flops and compares the lanes
# at their pins. The RTL ties the top's two scan outputs low and passes the
# lanes' through, and the layout drives all 16 from the chains, so the
# proofs leave scan_out out. The self-test makes one inverter of a copy a
# buffer, which the proof must find unequal (exit 1).
TOP_EQUIVALENCE_FINAL_DIR := $(TOP_BUILD)/equivalence-final
TOP_FINAL_NETLIST = $(TOP_RESULTS)/6_final.v
TOP_PROVE_FINAL = $(PROVE) --top $(TOP) --words $(TOP_SYNTH_DIR)/words.v --liberty $(LIBERTY) $(LANE_LIB_SS) \
    --threads $(TOP_THREADS) --clocks clk s_axi_aclk --scan-outputs scan_out

.PHONY: top-equivalence-final top-equivalence-selftest

top-equivalence-final: $(TOP_LAYOUT_WORK)/final.gds
	rm -rf $(TOP_EQUIVALENCE_FINAL_DIR)
	mkdir -p $(TOP_EQUIVALENCE_FINAL_DIR)/input
	cp $(TOP_FINAL_NETLIST) $(TOP_EQUIVALENCE_FINAL_DIR)/input/final.v
	$(TOP_PROVE_FINAL) --netlist $(TOP_EQUIVALENCE_FINAL_DIR)/input/final.v --work $(TOP_EQUIVALENCE_FINAL_DIR)/job \
	    2>&1 | tee $(TOP_EQUIVALENCE_FINAL_DIR)/equivalence.log

top-equivalence-selftest: $(TOP_LAYOUT_WORK)/final.gds
	rm -rf $(TOP_EQUIVALENCE_FINAL_DIR)-selftest
	mkdir -p $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/input
	awk '!done && $$1 ~ /^INVx1_ASAP7_75t_S?L$$/ && $$2 !~ /clk|clock|cts/ { print "top-equivalence-selftest: " $$2 " made a buffer" > "/dev/stderr"; \
	    sub(/INVx1_ASAP7_75t_S?L/, "BUFx2_ASAP7_75t_L"); done = 1 } { print }' \
	    $(TOP_FINAL_NETLIST) > $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/input/final.v
	if $(TOP_PROVE_FINAL) --netlist $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/input/final.v \
	    --work $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/job > $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log 2>&1; then \
	    tail -n 5 $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log; echo "top-equivalence-selftest: the faulty netlist was proved"; exit 1; \
	fi
	tail -n 5 $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log
	grep -q 'paired job failed (exit 1)' $(TOP_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log
	@echo "top-equivalence-selftest: the faulty netlist is refused, as it must be"

# Checks over both levels
include flow/top/levels.mk

# Hand-off views of the derivative
# The revision's variables are read here, once the top's folders are known.
$(eval $(call handoff_revision,dual,DUAL))
$(eval $(call handoff_sdc_selftest,dual,DUAL,handoff-sdc-check-dual-selftest,$(HANDOFF_BUILD)/selftest/sdc-dual))
