# 1.60 GHz speed grade layout

# The speed grade is the released block at 625 ps. Its RTL is the copy that
# make 1g6-rtl writes, the released RTL with the patches of rtl/1g6, and its
# layout runs the OpenROAD flow with the settings in flow/1g6/ and the A0
# scripts of flow/ that serve it unchanged.
G6_FILE_LIST := $(BUILD)/1g6/rtl/files.f
G6_SDC := constraints/amla_bvh_1g6.sdc
G6_RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(G6_FILE_LIST) 2>/dev/null)
G6_THREADS := 8

# Outputs
G6_BUILD := $(BUILD)/1g6
G6_SYNTH_DIR := $(G6_BUILD)/synth
G6_NETLIST := $(G6_SYNTH_DIR)/$(TOP).v

.PHONY: 1g6-synth 1g6-report-synth 1g6-floorplan 1g6-place 1g6-cts 1g6-grt 1g6-droute 1g6-route 1g6-eco \
        1g6-picture 1g6-route-picture 1g6-clock-report 1g6-hold-report 1g6-memory-inputs \
        1g6-memory-inputs-selftest 1g6-equivalence 1g6-equivalence-final 1g6-equivalence-selftest

# Synthesis
1g6-synth: $(G6_NETLIST)

$(G6_SYNTH_DIR)/inputs.sha256: $(G6_FILE_LIST) FORCE
	$(call stamp,$(G6_FILE_LIST) $(G6_RTL_SOURCES) $(G6_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY),$(SYNTH_VERSION))

$(G6_NETLIST): $(G6_SYNTH_DIR)/inputs.sha256
	rm -rf $(G6_SYNTH_DIR)/stages $(G6_SYNTH_DIR)/reports
	$(SYNTHESIZE) $(TOP) $(G6_FILE_LIST) $(G6_SDC) $(G6_SYNTH_DIR) $(G6_THREADS) $(LIBERTY) \
	    2>&1 | tee $(G6_SYNTH_DIR)/synth.log

# Synthesis figures
1g6-report-synth: $(G6_SYNTH_DIR)/figures.txt
	@cat $<
	@tail -n +2 $(G6_SYNTH_DIR)/reports/results.txt

$(G6_SYNTH_DIR)/figures.sha256: $(G6_NETLIST) FORCE
	$(call stamp,$(G6_NETLIST) scripts/report_synth.py,)

$(G6_SYNTH_DIR)/figures.txt: $(G6_SYNTH_DIR)/figures.sha256
	python3 scripts/report_synth.py $(G6_NETLIST) --liberty $(LIBERTY) --json $(G6_SYNTH_DIR)/figures.json > $@

# Layout
# Every stage runs the OpenROAD flow on the speed grade's netlist, saves its
# databases in the flow's results folder and is redone only when the
# content of its inputs changes.
G6_LAYOUT_DIR := flow/1g6
G6_LAYOUT_WORK := $(G6_BUILD)/flow
G6_RESULTS = $(G6_LAYOUT_WORK)/results/asap7/$(TOP)/base
G6_REPORTS = $(G6_LAYOUT_WORK)/reports/asap7/$(TOP)/base
G6_SETTINGS = $(G6_LAYOUT_DIR)/config.mk flow/config.mk flow/layer_rc.tcl

G6_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(G6_LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(G6_LAYOUT_WORK)) \
    LAYOUT_NETLIST=$(abspath $(G6_NETLIST)) LAYOUT_SDC=$(abspath $(G6_SDC)) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(G6_THREADS)

# Floorplan, pins, the port band, macros, taps, power grid and the scan swap
1g6-floorplan: $(G6_RESULTS)/2_floorplan.odb

$(G6_LAYOUT_WORK)/floorplan.sha256: $(G6_NETLIST) FORCE
	$(call stamp,$(G6_NETLIST) $(G6_SDC) $(G6_SETTINGS) $(G6_LAYOUT_DIR)/pins.tcl \
	    $(addprefix flow/,outline.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl),$(PLACE_ROUTE_VERSION))

$(G6_RESULTS)/2_floorplan.odb: $(G6_LAYOUT_WORK)/floorplan.sha256
	mkdir -p $(G6_RESULTS)
	cp $(G6_NETLIST) $(G6_RESULTS)/1_2_yosys.v
	cp $(G6_SDC) $(G6_RESULTS)/1_2_yosys.sdc
	$(G6_FLOW) do-1_synth do-floorplan
	ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(G6_RESULTS)/2_floorplan.def) \
	    $(G6_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_floorplan_def

# Placement with scan stitching, then timing, limits and congestion
1g6-place: $(G6_RESULTS)/3_place.odb

$(G6_LAYOUT_WORK)/place.sha256: $(G6_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(G6_RESULTS)/2_floorplan.odb $(G6_SETTINGS) $(G6_LAYOUT_DIR)/global_place_done.tcl \
	    $(addprefix flow/,scan_release.tcl scan_stitch.tcl port_registers.tcl clock_gates.tcl ready_tree.tcl report_place.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(G6_RESULTS)/3_place.odb: $(G6_LAYOUT_WORK)/place.sha256
	$(G6_FLOW) do-place
	$(G6_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report
	@cat $(G6_REPORTS)/3_place_setup.txt

# Clock trees, memory clocks and the repair after the tree
1g6-cts: $(G6_RESULTS)/4_cts.odb

$(G6_LAYOUT_WORK)/cts.sha256: $(G6_RESULTS)/3_place.odb FORCE
	$(call stamp,$(G6_RESULTS)/3_place.odb $(G6_SDC) $(G6_SETTINGS) \
	    $(addprefix $(G6_LAYOUT_DIR)/,clock_tree_done.tcl memory_inputs.tcl) \
	    $(addprefix flow/,clock_tree.mk clock_tree_start.tcl clock_tree_done.tcl delay_cells.tcl report_timing.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(G6_RESULTS)/4_cts.odb: $(G6_LAYOUT_WORK)/cts.sha256
	$(G6_FLOW) do-cts
	@cat $(G6_REPORTS)/4_cts_timing.txt

# Global route with the repair on its parasitics
1g6-grt: $(G6_RESULTS)/5_1_grt.odb

$(G6_LAYOUT_WORK)/grt.sha256: $(G6_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(G6_RESULTS)/4_cts.odb $(G6_SETTINGS) \
	    $(addprefix $(G6_LAYOUT_DIR)/,global_route_start.tcl memory_inputs.tcl) \
	    $(addprefix flow/,global_route.mk global_route_start.tcl global_route_done.tcl delay_cells.tcl report_timing.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(G6_RESULTS)/5_1_grt.odb: $(G6_LAYOUT_WORK)/grt.sha256
	$(G6_FLOW) do-5_1_grt
	@cat $(G6_REPORTS)/5_1_grt_timing.txt

# Detailed route and fill
1g6-droute: $(G6_RESULTS)/5_route.odb

$(G6_LAYOUT_WORK)/route.sha256: $(G6_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(G6_RESULTS)/5_1_grt.odb $(G6_SETTINGS) $(addprefix flow/,detail_route.mk detail_route_start.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(G6_RESULTS)/5_route.odb: $(G6_LAYOUT_WORK)/route.sha256
	$(G6_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, the GDS and the parasitics of the routed design
# ASAP7 has one extraction rule set, so one SPEF serves both corners.
G6_ROUTED_ODB = $(G6_RESULTS)/6_final.odb
G6_ROUTED_DEF = $(G6_LAYOUT_WORK)/final.def
G6_ROUTED_GDS = $(G6_LAYOUT_WORK)/final.gds
G6_ROUTED_SPEF = $(G6_LAYOUT_WORK)/final.spef

1g6-route: $(G6_ROUTED_GDS) $(G6_ROUTED_SPEF)

$(G6_LAYOUT_WORK)/final.sha256: $(G6_RESULTS)/5_route.odb FORCE
	$(call stamp,$(G6_RESULTS)/5_route.odb $(G6_SETTINGS) $(addprefix flow/,detail_route.mk report_final.tcl report_timing.tcl), \
	    $(PLACE_ROUTE_VERSION))

$(G6_RESULTS)/6_final.gds: $(G6_LAYOUT_WORK)/final.sha256
	$(G6_FLOW) do-finish
	$(G6_FLOW) do-gds
	$(G6_FLOW) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_timing
	cp $(G6_RESULTS)/6_final.def $(G6_ROUTED_DEF)

# The finishing step writes the database, the DEF and the netlist with the stream
$(G6_ROUTED_DEF) $(G6_ROUTED_ODB) $(G6_RESULTS)/6_final.v: $(G6_RESULTS)/6_final.gds ;

# Stream the GDS without dates, so that a rebuild gives the same file
$(G6_ROUTED_GDS): $(G6_RESULTS)/6_final.gds scripts/clear_gds_dates.py scripts/gds_stream.py
	python3 scripts/clear_gds_dates.py --in $< --out $@

$(G6_ROUTED_SPEF): $(G6_RESULTS)/6_final.gds scripts/extract_parasitics.tcl
	LAYOUT_ODB=$(G6_ROUTED_ODB) LAYOUT_SPEF=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD_EXE) -exit -no_init -threads $(G6_THREADS) scripts/extract_parasitics.tcl \
	    > $(G6_LAYOUT_WORK)/final_spef.log 2>&1 || { tail -n 20 $(G6_LAYOUT_WORK)/final_spef.log; exit 1; }

# Pictures of the placed and the routed design and of its congestion
# Each is cut down to 24 colours, which keeps it small enough to commit.
G6_PLACED_IMAGE := doc/amla_bvh_1g6_placed.png
G6_ROUTED_IMAGE := doc/amla_bvh_1g6_routed.png
G6_CONGESTION_IMAGE := doc/amla_bvh_1g6_congestion.png
G6_IMAGE = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init scripts/layout_image.tcl

1g6-picture: $(G6_PLACED_IMAGE)

$(G6_PLACED_IMAGE): $(G6_RESULTS)/3_place.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(G6_RESULTS)/3_place.def LAYOUT_IMAGE=$(G6_REPORTS)/3_place_layout.png \
	    LAYOUT_CONGESTION_IMAGE=$(G6_REPORTS)/3_place_congestion.png $(G6_IMAGE)
	magick $(G6_REPORTS)/3_place_layout.png -colors 24 $@

1g6-route-picture: $(G6_ROUTED_IMAGE)

$(G6_ROUTED_IMAGE): $(G6_ROUTED_GDS) scripts/layout_image.tcl
	LAYOUT_DEF=$(G6_RESULTS)/6_final.def LAYOUT_IMAGE=$(G6_REPORTS)/6_final_layout.png \
	    LAYOUT_CONGESTION_IMAGE=$(G6_REPORTS)/6_final_congestion.png $(G6_IMAGE)
	magick $(G6_REPORTS)/6_final_layout.png -colors 24 $@
	magick $(G6_REPORTS)/6_final_congestion.png -colors 24 $(G6_CONGESTION_IMAGE)

# Last repair on the routed database
# The stage copies the routed database and its parasitics into its own
# results folder, repairs what is left of transition and hold there,
# routes the changed nets and fills, and then runs the flow's final report
# and GDS steps on the result. With nothing left it writes the routed
# database unchanged.
G6_ECO_DIR := $(G6_BUILD)/eco
G6_ECO_RESULTS = $(G6_ECO_DIR)/flow/results/asap7/$(TOP)/base
G6_ECO_REPORTS = $(G6_ECO_DIR)/flow/reports/asap7/$(TOP)/base
G6_ECO_ODB := $(G6_ECO_DIR)/amla_bvh_1g6.odb
G6_ECO_DEF := $(G6_ECO_DIR)/amla_bvh_1g6.def
G6_ECO_GDS := $(G6_ECO_DIR)/amla_bvh_1g6.gds
G6_ECO_NETLIST := $(G6_ECO_DIR)/amla_bvh_1g6.v
G6_ECO_SPEF := $(G6_ECO_DIR)/amla_bvh_1g6.spef
G6_ECO_SLEW_MARGIN := 3
G6_ECO_HOLD_MARGIN := 2

G6_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(G6_LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(G6_ECO_DIR)/flow) \
    LAYOUT_NETLIST=$(abspath $(G6_NETLIST)) LAYOUT_SDC=$(abspath $(G6_SDC)) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(G6_THREADS) ECO_CONSTRAINTS=$(abspath $(G6_SDC))

1g6-eco: $(G6_ECO_GDS) $(G6_ECO_SPEF)

$(G6_ECO_DIR)/inputs.sha256: $(G6_ROUTED_GDS) $(G6_ROUTED_SPEF) FORCE
	$(call stamp,$(G6_ROUTED_ODB) $(G6_ROUTED_SPEF) $(G6_SDC) $(G6_SETTINGS) \
	    $(addprefix $(G6_LAYOUT_DIR)/,eco.tcl memory_inputs.tcl) $(addprefix flow/,report_final.tcl report_timing.tcl), \
	    $(PLACE_ROUTE_VERSION) $(G6_ECO_SLEW_MARGIN) $(G6_ECO_HOLD_MARGIN))

$(G6_ECO_ODB): $(G6_ECO_DIR)/inputs.sha256
	rm -rf $(G6_ECO_DIR)/flow
	mkdir -p $(G6_ECO_RESULTS)
	cp $(G6_ROUTED_ODB) $(G6_ECO_RESULTS)/6_0_route.odb
	cp $(G6_ROUTED_SPEF) $(G6_ECO_RESULTS)/6_0_route.spef
	cp $(G6_NETLIST) $(G6_ECO_RESULTS)/1_2_yosys.v
	$(G6_ECO_FLOW) run RUN_SCRIPT=$(abspath $(G6_LAYOUT_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SLEW_MARGIN=$(G6_ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(G6_ECO_HOLD_MARGIN)
	$(G6_ECO_FLOW) do-6_report do-gds
	cp $(G6_ECO_RESULTS)/6_1_fill.sdc $(G6_ECO_RESULTS)/6_final.sdc
	$(G6_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/report_final.tcl) RUN_LOG_NAME_STEM=6_report_timing
	cp $(G6_ECO_RESULTS)/6_final.odb $(G6_ECO_ODB)
	cp $(G6_ECO_RESULTS)/6_final.def $(G6_ECO_DEF)
	cp $(G6_ECO_RESULTS)/6_final.v $(G6_ECO_NETLIST)

# The stage writes the DEF, the netlist and the stream with the database
$(G6_ECO_DEF) $(G6_ECO_NETLIST) $(G6_ECO_RESULTS)/6_final.gds: $(G6_ECO_ODB) ;

$(G6_ECO_GDS): $(G6_ECO_ODB) scripts/clear_gds_dates.py scripts/gds_stream.py
	python3 scripts/clear_gds_dates.py --in $(G6_ECO_RESULTS)/6_final.gds --out $@

$(G6_ECO_SPEF): $(G6_ECO_ODB) scripts/extract_parasitics.tcl
	LAYOUT_ODB=$(G6_ECO_ODB) LAYOUT_SPEF=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD_EXE) -exit -no_init -threads $(G6_THREADS) scripts/extract_parasitics.tcl \
	    > $(G6_ECO_DIR)/spef.log 2>&1 || { tail -n 20 $(G6_ECO_DIR)/spef.log; exit 1; }

# Clock skew, insertion delay and hold buffer share of the repaired design
G6_REPORT_FLOW = $(G6_ECO_FLOW) run LAYOUT_RUN=1g6

1g6-clock-report: $(G6_ECO_GDS)
	$(G6_REPORT_FLOW) RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=6_clock_report

1g6-hold-report: $(G6_ECO_GDS)
	$(G6_REPORT_FLOW) RUN_SCRIPT=$(abspath scripts/hold_report.tcl) RUN_LOG_NAME_STEM=6_hold_report

# SLVT ahead of the memory inputs of the repaired design, and its self-test
# The self-test makes one last gate SLVT in the loaded database, which the
# check must refuse.
G6_CHECK_MEMORY_INPUTS = $(G6_ECO_FLOW) run RUN_SCRIPT=$(abspath $(G6_LAYOUT_DIR)/check_memory_inputs.tcl) \
    CHECK_ODB=$(abspath $(G6_ECO_ODB))

1g6-memory-inputs: $(G6_ECO_GDS)
	$(G6_CHECK_MEMORY_INPUTS) RUN_LOG_NAME_STEM=6_memory_inputs

1g6-memory-inputs-selftest: $(G6_ECO_GDS)
	if MEMORY_INPUT_FAULT=1 $(G6_CHECK_MEMORY_INPUTS) RUN_LOG_NAME_STEM=6_memory_inputs_selftest > /dev/null 2>&1; then \
	    echo "1g6-memory-inputs-selftest: the planted SLVT gate passed"; exit 1; \
	fi
	grep -h 'Memory inputs' $(G6_ECO_DIR)/flow/logs/asap7/$(TOP)/base/6_memory_inputs_selftest.log
	grep -q 'FLW-0712' $(G6_ECO_DIR)/flow/logs/asap7/$(TOP)/base/6_memory_inputs_selftest.log
	@echo "1g6-memory-inputs-selftest: the planted SLVT gate is refused, as it must be"

# Equivalence of the synthesized netlist
# A paired proof against the speed grade's RTL as synthesis read it, and a
# proof with free registers against that RTL written afresh.
G6_EQUIVALENCE_DIR := $(G6_BUILD)/equivalence

1g6-equivalence: $(G6_EQUIVALENCE_DIR)/passed

$(G6_EQUIVALENCE_DIR)/inputs.sha256: $(G6_NETLIST) FORCE
	$(call stamp,$(G6_NETLIST) $(G6_SYNTH_DIR)/words.v $(G6_FILE_LIST) $(G6_RTL_SOURCES) $(PROVE_SCRIPT) tools/tools.mk $(LIBERTY), \
	    $(PROVE_VERSION))

$(G6_EQUIVALENCE_DIR)/passed: $(G6_EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(PROVE) --top $(TOP) --netlist $(G6_NETLIST) --words $(G6_SYNTH_DIR)/words.v --free --files $(G6_FILE_LIST) \
	    --stages $(G6_SYNTH_DIR)/stages --liberty $(LIBERTY) --work $(G6_EQUIVALENCE_DIR)/job --threads $(G6_THREADS) \
	    2>&1 | tee $(G6_EQUIVALENCE_DIR)/equivalence.log
	cp $< $@

# Equivalence of the repaired netlist, and its self-test
# The proof pairs every flip-flop with its register in the speed grade's
# RTL, with scan_en held at 0. The netlist is copied into the job's own
# folder, because the prover refuses inputs through the build link. In the
# self-test one inverter of a copy becomes a buffer, which the proof must
# find unequal (exit 1), not merely leave open.
G6_EQUIVALENCE_FINAL_DIR := $(G6_BUILD)/equivalence-final
G6_PROVE_FINAL = $(PROVE) --top $(TOP) --words $(G6_SYNTH_DIR)/words.v --liberty $(LIBERTY) --threads $(G6_THREADS)

1g6-equivalence-final: $(G6_ECO_GDS)
	rm -rf $(G6_EQUIVALENCE_FINAL_DIR)
	mkdir -p $(G6_EQUIVALENCE_FINAL_DIR)/input
	cp $(G6_ECO_NETLIST) $(G6_EQUIVALENCE_FINAL_DIR)/input/final.v
	$(G6_PROVE_FINAL) --netlist $(G6_EQUIVALENCE_FINAL_DIR)/input/final.v --work $(G6_EQUIVALENCE_FINAL_DIR)/job \
	    2>&1 | tee $(G6_EQUIVALENCE_FINAL_DIR)/equivalence.log

1g6-equivalence-selftest: $(G6_ECO_GDS)
	rm -rf $(G6_EQUIVALENCE_FINAL_DIR)-selftest
	mkdir -p $(G6_EQUIVALENCE_FINAL_DIR)-selftest/input
	awk '!done && $$1 ~ /^INVx1_ASAP7_75t_S?L$$/ && $$2 !~ /clk|clock|cts/ { print "1g6-equivalence-selftest: " $$2 " made a buffer" > "/dev/stderr"; \
	    sub(/INVx1_ASAP7_75t_S?L/, "BUFx2_ASAP7_75t_L"); done = 1 } { print }' \
	    $(G6_ECO_NETLIST) > $(G6_EQUIVALENCE_FINAL_DIR)-selftest/input/final.v
	if $(G6_PROVE_FINAL) --netlist $(G6_EQUIVALENCE_FINAL_DIR)-selftest/input/final.v \
	    --work $(G6_EQUIVALENCE_FINAL_DIR)-selftest/job > $(G6_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log 2>&1; then \
	    tail -n 5 $(G6_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log; echo "1g6-equivalence-selftest: the faulty netlist was proved"; exit 1; \
	fi
	tail -n 5 $(G6_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log
	grep -q 'paired job failed (exit 1)' $(G6_EQUIVALENCE_FINAL_DIR)-selftest/equivalence.log
	@echo "1g6-equivalence-selftest: the faulty netlist is refused, as it must be"
