# A0 database and the B0 repair

.PHONY: a0 a0-manifest manifest-selftest b0 b0-measure

# Parasitics of a routed database
A0_ODB = $(LAYOUT_RESULTS)/6_final.odb
A0_SPEF = $(LAYOUT_WORK)/final.spef
A0_NETLIST = $(LAYOUT_RESULTS)/6_final.v
A0_DEF = $(LAYOUT_WORK)/final.def
A0_GDS = $(LAYOUT_WORK)/final.gds
EXTRACT = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS)

$(A0_SPEF): $(LAYOUT_RESULTS)/6_final.gds scripts/extract_parasitics.tcl
	LAYOUT_ODB=$(A0_ODB) LAYOUT_SPEF=$@ $(EXTRACT) scripts/extract_parasitics.tcl > $(LAYOUT_WORK)/final_spef.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_WORK)/final_spef.log; exit 1; }

# The A0 tape-out database and its manifest
A0_MANIFEST = runs/a0_database.rst

a0: $(A0_GDS) $(A0_SPEF)

a0-manifest: a0
	python3 scripts/manifest.py --title "A0 database" --root $(LAYOUT_WORK) --output $(A0_MANIFEST) \
	    --text "The routed A0 database that make a0 builds from the committed files with $(LAYOUT_THREADS) threads, under build/flow. Paths count from that folder." \
	    $(A0_ODB) $(A0_DEF) $(A0_GDS) $(A0_NETLIST) $(A0_SPEF)

# Check that the manifest refuses a dated stream
# The flow's own stream, before its dates are cleared, must fail.
manifest-selftest: $(A0_GDS) scripts/manifest.py
	mkdir -p $(BUILD)/selftest
	! python3 scripts/manifest.py --title selftest --output $(BUILD)/selftest/manifest.rst \
	    $(LAYOUT_RESULTS)/6_final.gds | tee $(BUILD)/selftest/manifest.log
	grep -q "carries a date" $(BUILD)/selftest/manifest.log
	python3 scripts/manifest.py --title selftest --output $(BUILD)/selftest/manifest.rst $(A0_GDS)
	@echo "manifest-selftest: the dated stream was refused and the cleared one taken, as they must be"

# B0 repair on the routed A0 database
# The stage copies the A0 database and parasitics into its own results
# folder, repairs transition and hold there, routes the changed nets and
# fills, and then runs the flow's final report and GDS steps on the result.
# Held registers, memories, clock-tree cells and hold buffers keep their
# sites (B0_LOCK_HELD = 1), so that the repair moves no register.
B0_WORK ?= $(BUILD)/b0
B0_SDC ?= constraints/amla_bvh_b0.sdc
B0_RESULTS = $(B0_WORK)/flow/results/asap7/$(TOP)/base
B0_REPORTS = $(B0_WORK)/flow/reports/asap7/$(TOP)/base
B0_ODB ?= $(B0_WORK)/amla_bvh_b0.odb
B0_DEF ?= $(B0_WORK)/amla_bvh_b0.def
B0_GDS ?= $(B0_WORK)/amla_bvh_b0.gds
B0_NETLIST ?= $(B0_WORK)/amla_bvh_b0.v
B0_SPEF ?= $(B0_WORK)/amla_bvh_b0.spef
B0_SLEW_MARGIN ?= 3
B0_HOLD_MARGIN ?= 2
B0_LOCK_HELD ?= 1

B0_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_DIR)/config.mk) WORK_HOME=$(abspath $(B0_WORK)/flow) \
    LAYOUT_NETLIST=$(abspath $(NETLIST)) LAYOUT_SDC=$(abspath $(B0_SDC)) \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(LAYOUT_THREADS) \
    ECO_CONSTRAINTS=$(abspath $(B0_SDC))

b0: $(B0_GDS) $(B0_SPEF)

$(B0_WORK)/inputs.sha256: $(A0_GDS) $(A0_SPEF) FORCE
	$(call stamp,$(A0_ODB) $(A0_SPEF) $(B0_SDC) $(SDC) $(LAYOUT_SETTINGS) $(addprefix $(LAYOUT_DIR)/,eco_b0.tcl eco_measure.tcl report_final.tcl report_timing.tcl),$(LAYOUT_VERSION) $(B0_SLEW_MARGIN) $(B0_HOLD_MARGIN) $(B0_LOCK_HELD))

$(B0_ODB): $(B0_WORK)/inputs.sha256
	rm -rf $(B0_WORK)/flow
	mkdir -p $(B0_RESULTS)
	cp $(A0_ODB) $(B0_RESULTS)/6_0_a0.odb
	cp $(A0_SPEF) $(B0_RESULTS)/6_0_a0.spef
	cp $(NETLIST) $(B0_RESULTS)/1_2_yosys.v
	$(B0_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/eco_measure.tcl) RUN_LOG_NAME_STEM=6_0_a0_func \
	    SIGNOFF_MODE=func ECO_MEASURE_ODB=$(abspath $(B0_RESULTS)/6_0_a0.odb) ECO_MEASURE_SPEF=$(abspath $(B0_RESULTS)/6_0_a0.spef)
	$(B0_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/eco_measure.tcl) RUN_LOG_NAME_STEM=6_0_a0_shift \
	    SIGNOFF_MODE=shift ECO_MEASURE_ODB=$(abspath $(B0_RESULTS)/6_0_a0.odb) ECO_MEASURE_SPEF=$(abspath $(B0_RESULTS)/6_0_a0.spef)
	$(B0_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/eco_b0.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SLEW_MARGIN=$(B0_SLEW_MARGIN) ECO_HOLD_MARGIN=$(B0_HOLD_MARGIN) ECO_LOCK_HELD=$(B0_LOCK_HELD)
	$(B0_FLOW) do-6_report do-gds
	cp $(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_final.sdc
	$(B0_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/report_final.tcl) RUN_LOG_NAME_STEM=6_report_timing
	cp $(B0_RESULTS)/6_final.odb $(B0_ODB)
	cp $(B0_RESULTS)/6_final.def $(B0_DEF)
	cp $(B0_RESULTS)/6_final.v $(B0_NETLIST)

# The stage writes the DEF, the netlist and the stream with the database
$(B0_DEF) $(B0_NETLIST) $(B0_RESULTS)/6_final.gds: $(B0_ODB) ;

# Keep the stream without its dates, so that a rebuild gives the same bytes
$(B0_GDS): $(B0_ODB) scripts/clear_gds_dates.py scripts/gds_stream.py
	python3 scripts/clear_gds_dates.py --in $(B0_RESULTS)/6_final.gds --out $@

$(B0_SPEF): $(B0_ODB) scripts/extract_parasitics.tcl
	LAYOUT_ODB=$(B0_ODB) LAYOUT_SPEF=$@ $(EXTRACT) scripts/extract_parasitics.tcl > $(B0_WORK)/spef.log 2>&1 \
	    || { tail -n 20 $(B0_WORK)/spef.log; exit 1; }

# B0 violations left in the repaired database
b0-measure: $(B0_SPEF)
	$(B0_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/eco_measure.tcl) RUN_LOG_NAME_STEM=6_9_b0_func \
	    SIGNOFF_MODE=func ECO_MEASURE_ODB=$(abspath $(B0_ODB)) ECO_MEASURE_SPEF=$(abspath $(B0_SPEF))
	$(B0_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_DIR)/eco_measure.tcl) RUN_LOG_NAME_STEM=6_9_b0_shift \
	    SIGNOFF_MODE=shift ECO_MEASURE_ODB=$(abspath $(B0_ODB)) ECO_MEASURE_SPEF=$(abspath $(B0_SPEF))
