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

$(EARLY_LANE)/trial.sha256: FORCE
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

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TOP_LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(TOP_LAYOUT_WORK)) \
    TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
    LANE_LEF=$(abspath $(LANE_LEF)) LANE_LIB_SS=$(abspath $(LANE_LIB_SS)) LANE_LIB_FF=$(abspath $(LANE_LIB_FF)) \
    LANE_GDS=$(abspath $(LANE_GDS)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP_THREADS)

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
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SETTINGS) $(addprefix $(TOP_LAYOUT_DIR)/,clock_tree.mk clock_tree_done.tcl) \
	    $(addprefix flow/,clock_tree_start.tcl clock_tree_done.tcl delay_cells.tcl report_timing.tcl),$(PLACE_ROUTE_VERSION))

$(TOP_RESULTS)/4_cts.odb: $(TOP_LAYOUT_WORK)/cts.sha256
	$(TOP_FLOW) do-cts
	@cat $(TOP_REPORTS)/4_cts_timing.txt

# Global route with the repair on its parasitics
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_LAYOUT_WORK)/grt.sha256: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_SETTINGS) \
	    $(addprefix flow/,global_route.mk global_route_start.tcl global_route_done.tcl delay_cells.tcl report_timing.tcl), \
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
	signoff run signoff/$(TOP)_dual.toml $(TOP_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/top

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
