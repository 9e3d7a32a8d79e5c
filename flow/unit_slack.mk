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
