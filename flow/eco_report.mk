# ECO report of B0 against A0

.PHONY: eco-report eco-report-selftest

ECO_REPORT_WORK ?= $(BUILD)/eco-report
ECO_A0_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
B0_ODB ?= $(BUILD)/b0/amla_bvh_b0.odb
ECO_NOTE ?= handoff/b0/eco_note.rst
ECO_ROUTER = $(OPENROAD_EXE) -exit -no_init -threads 4

# Layout dumps
# The stamps hold the path and the hash of each database, so a dump is
# redone when B0_ODB names another database or the database changes.
$(ECO_REPORT_WORK)/a0.sha256: FORCE
	$(call stamp,$(ECO_A0_ODB) scripts/eco_dump.tcl,$(LAYOUT_VERSION))

$(ECO_REPORT_WORK)/b0.sha256: FORCE
	$(call stamp,$(B0_ODB) scripts/eco_dump.tcl,$(LAYOUT_VERSION))

$(ECO_REPORT_WORK)/%.csv: $(ECO_REPORT_WORK)/%.sha256
	ECO_DUMP_INPUT=$(if $(filter a0,$*),$(ECO_A0_ODB),$(B0_ODB)) ECO_DUMP_OUTPUT=$@ \
	    $(ECO_ROUTER) scripts/eco_dump.tcl > $(ECO_REPORT_WORK)/$*_dump.log 2>&1 \
	    || { tail -n 20 $(ECO_REPORT_WORK)/$*_dump.log; exit 1; }
	@grep '^ECO dump' $(ECO_REPORT_WORK)/$*_dump.log

# Note and rule check
# The note is copied to ECO_NOTE only when every rule passes.
eco-report: $(ECO_REPORT_WORK)/a0.csv $(ECO_REPORT_WORK)/b0.csv
	python3 scripts/eco_report.py --a0 $(ECO_REPORT_WORK)/a0.csv --b0 $(ECO_REPORT_WORK)/b0.csv \
	    --note $(ECO_REPORT_WORK)/eco_note.rst
	mkdir -p $(dir $(ECO_NOTE))
	cp $(ECO_REPORT_WORK)/eco_note.rst $(ECO_NOTE)

# Self-test on faulty copies of A0
eco-report-selftest:
	python3 tests/eco_report/run_selftest.py --a0 $(ECO_A0_ODB) --work $(ECO_REPORT_WORK)/selftest \
	    --router "$(ECO_ROUTER)"
