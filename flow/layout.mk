# Layout stages

# Every stage runs the OpenROAD flow on the synthesized netlist with the
# settings and scripts in flow/. Each stage keeps its databases in the flow's
# results folder and is redone only when the content of its inputs changes.
LAYOUT_DIR := flow
LAYOUT_WORK ?= $(BUILD)/flow
LAYOUT_THREADS := 8
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/$(TOP)/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/$(TOP)/base
LAYOUT_IMAGE ?= doc/amla_bvh_placed.png
LAYOUT_SETTINGS = $(LAYOUT_DIR)/config.mk $(LAYOUT_DIR)/layer_rc.tcl
LAYOUT_VERSION = $(PLACE_ROUTE_VERSION)

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(LAYOUT_WORK)) \
    LAYOUT_NETLIST=$(abspath $(NETLIST)) LAYOUT_SDC=$(abspath $(SDC)) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(LAYOUT_THREADS)

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(MEMORIES)))

.PHONY: floorplan place cts grt droute route picture route-picture clock-report hold-report check-floorplan

# Floorplan, macros, taps, power grid and the scan swap
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

$(LAYOUT_WORK)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(LAYOUT_SETTINGS) $(addprefix $(LAYOUT_DIR)/,outline.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_WORK)/floorplan.sha256
	mkdir -p $(LAYOUT_RESULTS)
	cp $(NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(LAYOUT_RESULTS)/2_floorplan.def) \
	    $(LAYOUT_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def

# Placement with scan stitching, then timing, limits and congestion
place: $(LAYOUT_RESULTS)/3_place.odb

$(LAYOUT_WORK)/place.sha256: $(LAYOUT_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_SETTINGS) $(addprefix $(LAYOUT_DIR)/,scan_release.tcl scan_stitch.tcl sorter_padding.tcl port_registers.tcl global_place_done.tcl clock_gates.tcl ready_tree.tcl report_place.tcl),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_WORK)/place.sha256
	$(LAYOUT_FLOW) do-place
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	@cat $(LAYOUT_REPORTS)/3_place_setup.txt

# Clock trees, memory clocks and the repair after the tree
cts: $(LAYOUT_RESULTS)/4_cts.odb

$(LAYOUT_WORK)/cts.sha256: $(LAYOUT_RESULTS)/3_place.odb FORCE
	$(call stamp,$(LAYOUT_RESULTS)/3_place.odb $(SDC) $(LAYOUT_SETTINGS) $(addprefix $(LAYOUT_DIR)/,clock_tree.mk clock_tree_start.tcl clock_tree_done.tcl delay_cells.tcl report_timing.tcl),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_WORK)/cts.sha256
	$(LAYOUT_FLOW) do-cts
	@cat $(LAYOUT_REPORTS)/4_cts_timing.txt

# Global route with the repair on its parasitics
grt: $(LAYOUT_RESULTS)/5_1_grt.odb

$(LAYOUT_WORK)/grt.sha256: $(LAYOUT_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_SETTINGS) $(addprefix $(LAYOUT_DIR)/,global_route.mk global_route_start.tcl global_route_done.tcl delay_cells.tcl report_timing.tcl),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_WORK)/grt.sha256
	$(LAYOUT_FLOW) do-5_1_grt
	@cat $(LAYOUT_REPORTS)/5_1_grt_timing.txt

# Detailed route and fill
droute: $(LAYOUT_RESULTS)/5_route.odb

$(LAYOUT_WORK)/route.sha256: $(LAYOUT_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_SETTINGS) $(addprefix $(LAYOUT_DIR)/,detail_route.mk detail_route_start.tcl),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_WORK)/route.sha256
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, the GDS and the routed timing
# Sign-off reads the DEF and the GDS at the paths that its [files] table
# names.
route: $(LAYOUT_WORK)/final.gds

$(LAYOUT_WORK)/final.sha256: $(LAYOUT_RESULTS)/5_route.odb FORCE
	$(call stamp,$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_SETTINGS) $(addprefix $(LAYOUT_DIR)/,detail_route.mk report_final.tcl report_timing.tcl),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_WORK)/final.sha256
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/report_final.tcl) RUN_LOG_NAME_STEM=6_report_timing
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_WORK)/final.def

# The finishing step writes the database and netlist, and the DEF is copied,
# with the stream
$(LAYOUT_WORK)/final.def $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.v: $(LAYOUT_RESULTS)/6_final.gds ;

# Keep the stream without its dates, so that a rebuild gives the same bytes
$(LAYOUT_WORK)/final.gds: $(LAYOUT_RESULTS)/6_final.gds scripts/clear_gds_dates.py scripts/gds_stream.py
	python3 scripts/clear_gds_dates.py --in $< --out $@

# Clock skew and insertion delay of the routed design
clock-report: $(LAYOUT_WORK)/final.gds
	LAYOUT_RUN=$(LAYOUT_RUN) $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=6_clock_report

# Area of the hold repair's buffers in the routed design
hold-report: $(LAYOUT_WORK)/final.gds
	LAYOUT_RUN=$(LAYOUT_RUN) $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/hold_report.tcl) RUN_LOG_NAME_STEM=6_hold_report

# Picture of the placed design, drawn by OpenROAD from the placed DEF
# The picture is cut down to 24 colours, which keeps it small enough to
# commit.
picture: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_RESULTS)/3_place.odb scripts/layout_image.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def \
	    LAYOUT_IMAGE=$(LAYOUT_REPORTS)/3_place_layout.png \
	    LAYOUT_CONGESTION_IMAGE=$(LAYOUT_REPORTS)/3_place_congestion.png \
	    LAYOUT_IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl
	magick $(LAYOUT_REPORTS)/3_place_layout.png -colors 24 $@

# Pictures of the routed design and of its congestion
ROUTED_IMAGE ?= doc/amla_bvh_routed.png
CONGESTION_IMAGE ?= doc/amla_bvh_congestion.png

route-picture: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(LAYOUT_WORK)/final.gds scripts/layout_image.tcl
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LAYOUT_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(LAYOUT_REPORTS)/6_final_layout.png \
	    LAYOUT_CONGESTION_IMAGE=$(LAYOUT_REPORTS)/6_final_congestion.png \
	    LAYOUT_IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl
	magick $(LAYOUT_REPORTS)/6_final_layout.png -colors 24 $@
	magick $(LAYOUT_REPORTS)/6_final_congestion.png -colors 24 $(CONGESTION_IMAGE)

# Placed design against the floorplan targets
# The outline was frozen at 62% of the frozen RTL's scan netlist. With the
# builder's capture ports and eight job entries the scan netlist starts at
# 64.0% of the same core, which a repair after the freeze may fill up to
# 65%, as long as the block routes and signs off.
OUTLINE_REPAIR_LIMIT ?= 65

check-floorplan: $(LAYOUT_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_RESULTS)/3_place.def \
	    --floorplan-def $(LAYOUT_RESULTS)/2_floorplan.def --config $(LAYOUT_DIR)/config.mk \
	    --repair-limit $(OUTLINE_REPAIR_LIMIT) \
	    --lef $(LAYOUT_LEFS)
