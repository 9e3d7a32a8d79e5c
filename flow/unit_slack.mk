# Slack by unit and port group
# The tables are kept in runs/ beside the sign-off records.

.PHONY: unit-slack-a0 unit-slack-b0

UNIT_SLACK_OUT ?= $(BUILD)/unit-slack
UNIT_SLACK_SCRIPTS = scripts/unit_slack.py scripts/unit_slack.tcl
UNIT_SLACK_SETTINGS ?= tools/timer_settings.tcl
UNIT_SLACK_THREADS ?= 2

# Timer and libraries
# The router's timer reads the routed databases. OpenROAD, the sign-off
# timer, can stand in with UNIT_SLACK_TIMER=openroad and the revision's DEF
# as UNIT_SLACK_LAYOUT_A0 or _B0. The fast corner takes the same files with
# _SS_ changed to _FF_, and the memories have one view for both.
UNIT_SLACK_TIMER ?= $(OPENROAD_EXE)
UNIT_SLACK_SLOW_LIBERTY = $(LIBERTY)
UNIT_SLACK_FAST_LIBERTY = $(subst _SS_,_FF_,$(LIBERTY))

UNIT_SLACK = python3 scripts/unit_slack.py --timer $(UNIT_SLACK_TIMER) --settings $(UNIT_SLACK_SETTINGS) \
    --lef $(LAYOUT_LEFS) --slow-liberty $(UNIT_SLACK_SLOW_LIBERTY) --fast-liberty $(UNIT_SLACK_FAST_LIBERTY) \
    --jobs 4 --threads $(UNIT_SLACK_THREADS)

# A0
# The databases, parasitics and constraints are those of flow/eco.mk.
UNIT_SLACK_LAYOUT_A0 ?= $(A0_ODB)

unit-slack-a0: $(UNIT_SLACK_OUT)/a0/unit_slack.rst
	cp $< runs/unit_slack_a0.rst

$(UNIT_SLACK_OUT)/a0/unit_slack.rst: $(UNIT_SLACK_LAYOUT_A0) $(A0_SPEF) $(SDC) $(UNIT_SLACK_SCRIPTS) $(UNIT_SLACK_SETTINGS)
	$(UNIT_SLACK) --revision A0 --layout $(UNIT_SLACK_LAYOUT_A0) --spef $(A0_SPEF) --sdc $(SDC) --out $(@D)

# B0
UNIT_SLACK_LAYOUT_B0 ?= $(B0_ODB)

unit-slack-b0: $(UNIT_SLACK_OUT)/b0/unit_slack.rst
	cp $< runs/unit_slack_b0.rst

$(UNIT_SLACK_OUT)/b0/unit_slack.rst: $(UNIT_SLACK_LAYOUT_B0) $(B0_SPEF) $(B0_SDC) $(UNIT_SLACK_SCRIPTS) $(UNIT_SLACK_SETTINGS)
	$(UNIT_SLACK) --revision B0 --layout $(UNIT_SLACK_LAYOUT_B0) --spef $(B0_SPEF) --sdc $(B0_SDC) --out $(@D)

# Speed grade baseline
# The released RTL, synthesized under the speed grade's constraints and
# placed in A0's floorplan by A0's flow, before any change for the speed
# grade. The table is made on the placed database and, through the rest of
# A0's flow, on the routed one.
G6_BASE_WORK := $(BUILD)/1g6-base
G6_BASE_SDC := constraints/amla_bvh_1g6.sdc
G6_BASE_RESULTS = $(G6_BASE_WORK)/flow/results/asap7/$(TOP)/base
G6_BASE_MAKE = $(MAKE) --no-print-directory SDC=$(G6_BASE_SDC) SYNTH_DIR=$(G6_BASE_WORK)/synth \
    LAYOUT_WORK=$(G6_BASE_WORK)/flow LAYOUT_IMAGE=$(G6_BASE_WORK)/placed.png

.PHONY: unit-slack-1g6-base unit-slack-1g6-base-routed

unit-slack-1g6-base: $(G6_BASE_SDC) $(UNIT_SLACK_SCRIPTS) $(UNIT_SLACK_SETTINGS)
	$(G6_BASE_MAKE) place
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(UNIT_SLACK) --revision "speed grade baseline" --target unit-slack-1g6-base --placed \
	    --layout $(G6_BASE_RESULTS)/3_place.odb --sdc $(G6_BASE_SDC) --out $(UNIT_SLACK_OUT)/1g6-base
	cp $(UNIT_SLACK_OUT)/1g6-base/unit_slack.rst runs/unit_slack_1g6_base.rst

unit-slack-1g6-base-routed: $(G6_BASE_SDC) $(UNIT_SLACK_SCRIPTS) $(UNIT_SLACK_SETTINGS)
	$(G6_BASE_MAKE) route $(G6_BASE_WORK)/flow/final.spef
	$(UNIT_SLACK) --revision "speed grade baseline, routed" --target unit-slack-1g6-base-routed --layout $(G6_BASE_RESULTS)/6_final.odb \
	    --spef $(G6_BASE_WORK)/flow/final.spef --sdc $(G6_BASE_SDC) --out $(UNIT_SLACK_OUT)/1g6-base-routed
	cp $(UNIT_SLACK_OUT)/1g6-base-routed/unit_slack.rst runs/unit_slack_1g6_base_routed.rst

# Speed grade
# The database after the ECO stage, with its parasitics and constraints.
.PHONY: unit-slack-1g6

unit-slack-1g6: $(UNIT_SLACK_OUT)/1g6/unit_slack.rst
	cp $< runs/unit_slack_1g6.rst

$(UNIT_SLACK_OUT)/1g6/unit_slack.rst: $(BUILD)/1g6/eco/amla_bvh_1g6.odb $(BUILD)/1g6/eco/amla_bvh_1g6.spef $(G6_BASE_SDC) \
    $(UNIT_SLACK_SCRIPTS) $(UNIT_SLACK_SETTINGS)
	$(UNIT_SLACK) --revision "speed grade" --target unit-slack-1g6 --layout $(BUILD)/1g6/eco/amla_bvh_1g6.odb \
	    --spef $(BUILD)/1g6/eco/amla_bvh_1g6.spef --sdc $(G6_BASE_SDC) --out $(@D)
