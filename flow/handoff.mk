# Hand-off views

HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_DIR ?= handoff
HANDOFF_THREADS := 4
HANDOFF_REVISIONS := a0 b0 dual
HANDOFF_MODE := func

.PHONY: handoff pin-order pin-order-selftest $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix pin-order-,$(HANDOFF_REVISIONS)) \
    handoff-sdc-check $(addprefix handoff-sdc-check-,$(HANDOFF_REVISIONS)) handoff-sdc-check-selftest \
    handoff-sdc-check-dual-selftest handoff-sdc-ci

# A0 inputs
# ASAP7 has one extraction rule set, so one SPEF serves both corners.
A0_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
A0_DEF ?= $(LAYOUT_WORK)/final.def
A0_GDS ?= $(LAYOUT_WORK)/final.gds
A0_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
A0_SPEF ?= $(LAYOUT_WORK)/final.spef
A0_SDC ?= $(SDC)
A0_SDC_FILES ?= $(A0_SDC)
A0_SCAN_CHAINS ?= $(LAYOUT_RESULTS)/scan_chains.txt

# B0 inputs
# The ECO keeps every flop and chain, so B0 lists the A0 chains.
B0_WORK ?= $(BUILD)/b0
B0_ODB ?= $(B0_WORK)/amla_bvh_b0.odb
B0_DEF ?= $(B0_WORK)/amla_bvh_b0.def
B0_GDS ?= $(B0_WORK)/amla_bvh_b0.gds
B0_NETLIST ?= $(B0_WORK)/amla_bvh_b0.v
B0_SDC ?= constraints/amla_bvh_b0.sdc
B0_SDC_FILES ?= $(B0_SDC) $(SDC)
B0_SPEF ?= $(B0_WORK)/amla_bvh_b0.spef
B0_SCAN_CHAINS ?= $(A0_SCAN_CHAINS)

# Dual-lane derivative inputs
# The top is timed with both lanes as cells of the lane's views, so its
# sessions read the lane's Liberty and abstract beside the kit's. The GDS is
# the top's merged with the lane's. Its constraints check sorts the
# endpoints into the top's own units and compares each unit as well.
DUAL_ODB ?= $(TOP_RESULTS)/6_final.odb
DUAL_DEF ?= $(TOP_LAYOUT_WORK)/final.def
DUAL_GDS ?= $(TOP_LAYOUT_WORK)/final.gds
DUAL_NETLIST ?= $(TOP_RESULTS)/6_final.v
DUAL_SPEF ?= $(TOP_RESULTS)/6_final.spef
DUAL_SDC ?= $(TOP_SDC)
DUAL_SDC_FILES ?= $(DUAL_SDC)
DUAL_SCAN_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
DUAL_LIBERTY_ss ?= $(LANE_LIB_SS)
DUAL_LIBERTY_ff ?= $(LANE_LIB_FF)
DUAL_LEFS ?= $(TOP_LEFS)
DUAL_UNIT_ARGS ?= --units top
DUAL_CHECK_ARGS ?= --units
DUAL_TITLE ?= Dual-lane derivative
DUAL_PIN_ORDER_ARGS ?= --layers west=M4,M6
DUAL_SCAN_CHAIN_ARGS ?= --block-chains $(LANE_RESULTS)/scan_chains.txt --block-instances 'g_lane[0].u_lane' 'g_lane[1].u_lane'

# Corner libraries
# The memories have one typical view, which both corners read.
HANDOFF_LIBERTY_ss := $(LIBERTY)
HANDOFF_LIBERTY_ff := $(subst _SS_,_FF_,$(LIBERTY))

HANDOFF_VIEW_SCRIPTS := scripts/model_sdc.py scripts/write_timing_view.tcl scripts/write_abstract.tcl

# Stand-alone constraints
# OpenROAD writes them, reading the routed DEF, because it is the timer that
# sign-off reads the constraints in (see tools/README.rst). In shift mode it
# leaves the registers behind a clock gate whose test enable is held at 1
# untimed, under both sets of constraints, so the check allows units without
# a timed endpoint and compares the design and the port groups.
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := ss ff
HANDOFF_SDC_SCENES := $(foreach mode,$(HANDOFF_SDC_MODES),$(addprefix $(mode)_,$(HANDOFF_SDC_CORNERS)))
HANDOFF_SDC_TIMER ?= openroad
HANDOFF_SDC_TIMER_VERSION := $(shell $(HANDOFF_SDC_TIMER) -version 2>/dev/null)
HANDOFF_SDC_TOLERANCE := 0.5
uppercase = $(subst s,S,$(subst f,F,$(1)))
uppercase_corner = $(firstword $(subst _, ,$(1)))_$(call uppercase,$(lastword $(subst _, ,$(1))))
HANDOFF_CHECK = python3 scripts/unit_slack.py --timer $(HANDOFF_SDC_TIMER) --settings $(UNIT_SLACK_SETTINGS) \
    --lef $(or $($(1)_LEFS),$(LAYOUT_LEFS)) --slow-liberty $(HANDOFF_LIBERTY_ss) $($(1)_LIBERTY_ss) \
    --fast-liberty $(HANDOFF_LIBERTY_ff) $($(1)_LIBERTY_ff) --jobs 4 --threads 2 --untimed-units $($(1)_UNIT_ARGS)

# Views of one revision
# Arguments: revision, prefix of its make variables. The prefix names the
# revision in the views' headers unless PREFIX_REVISION does, and the build
# folders are those under HANDOFF_BUILD unless PREFIX_OUT and
# PREFIX_CHECK_OUT give others.
define handoff_revision
HANDOFF_REVISION_$(1) := $(or $($(2)_REVISION),$(2))
HANDOFF_OUT_$(1) := $(or $($(2)_OUT),$(HANDOFF_BUILD)/$(1))
HANDOFF_NAME_$(1) := $(TOP)_$(1)
HANDOFF_SDCS_$(1) := $$(foreach scene,$(HANDOFF_SDC_SCENES),$$(HANDOFF_NAME_$(1))_$$(scene).sdc)
HANDOFF_VIEWS_$(1) := $$(HANDOFF_NAME_$(1)).lef $$(HANDOFF_NAME_$(1))_ss.lib $$(HANDOFF_NAME_$(1))_ff.lib $$(HANDOFF_SDCS_$(1))
HANDOFF_COPIES_$(1) := $$(addprefix $$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)),.def .odb .gds .spef .v.gz)
HANDOFF_COMMITTED_$(1) := $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_VIEWS_$(1)) pin_order.csv scan_chains.csv)

handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.rst

# Stamp the inputs of the timing views and the abstract
$$(HANDOFF_OUT_$(1))/views.sha256: $$($(2)_SPEF) FORCE
	$$(call stamp,$$($(2)_ODB) $$($(2)_SPEF) $$($(2)_SDC_FILES) $(HANDOFF_VIEW_SCRIPTS) $$(HANDOFF_LIBERTY_ss) $$(HANDOFF_LIBERTY_ff) \
	    $$($(2)_LIBERTY_ss) $$($(2)_LIBERTY_ff),$$(LAYOUT_VERSION) $(HANDOFF_MODE))

# Stamp the inputs of the stand-alone constraints
$$(HANDOFF_OUT_$(1))/sdc.sha256: $$($(2)_SPEF) FORCE
	$$(call stamp,$$($(2)_DEF) $$($(2)_SPEF) $$($(2)_SDC_FILES) scripts/write_handoff_sdc.tcl $$(HANDOFF_LIBERTY_ss) $$(HANDOFF_LIBERTY_ff) \
	    $$($(2)_LIBERTY_ss) $$($(2)_LIBERTY_ff) $$($(2)_LEFS),$(HANDOFF_SDC_TIMER) $(HANDOFF_SDC_TIMER_VERSION))

# Leave the driving cells out of the constraints
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_model.sdc: $$(HANDOFF_OUT_$(1))/views.sha256
	python3 scripts/model_sdc.py --sdc $$($(2)_SDC) --out $$@

# Write each corner's timing view in a session of its own
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_%.lib: $$(HANDOFF_OUT_$(1))/views.sha256 $$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_model.sdc
	mkdir -p $$(@D)/logs
	VIEW_ODB=$$($(2)_ODB) VIEW_SPEF=$$($(2)_SPEF) VIEW_SDC=$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_model.sdc \
	    VIEW_LIBERTY="$$(HANDOFF_LIBERTY_$$*) $$($(2)_LIBERTY_$$*)" VIEW_LIBRARY=$$(HANDOFF_NAME_$(1))_$$* VIEW_REVISION="$$(HANDOFF_REVISION_$(1))" \
	    VIEW_OUT=$$@ SIGNOFF_MODE=$(HANDOFF_MODE) \
	    $$(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_timing_view.tcl 2>&1 | tee $$(@D)/logs/$$*.log

# Write the abstract
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)).lef: $$(HANDOFF_OUT_$(1))/views.sha256
	mkdir -p $$(@D)/logs
	VIEW_ODB=$$($(2)_ODB) VIEW_REVISION="$$(HANDOFF_REVISION_$(1))" VIEW_OUT=$$@ \
	    $$(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_abstract.tcl 2>&1 | tee $$(@D)/logs/lef.log

# Write the stand-alone constraints of each mode and corner
# Sign-off's helper picks each corner's reference pin with that corner alone
# loaded, so each file is written in a session of its own.
$$(foreach scene,$(HANDOFF_SDC_SCENES),$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_$$(scene).sdc): \
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_%.sdc: $$(HANDOFF_OUT_$(1))/sdc.sha256
	mkdir -p $$(@D)/logs
	VIEW_DEF=$$($(2)_DEF) VIEW_LEFS="$$(or $$($(2)_LEFS),$(LAYOUT_LEFS))" VIEW_SPEF=$$($(2)_SPEF) VIEW_SDC=$$($(2)_SDC) \
	    VIEW_LIBERTY="$$(HANDOFF_LIBERTY_$$(lastword $$(subst _, ,$$*))) $$($(2)_LIBERTY_$$(lastword $$(subst _, ,$$*)))" \
	    VIEW_CORNER=$$(call uppercase,$$(lastword $$(subst _, ,$$*))) \
	    VIEW_REVISION="$$(HANDOFF_REVISION_$(1))" VIEW_OUT=$$@ SIGNOFF_MODE=$$(firstword $$(subst _, ,$$*)) \
	    $(HANDOFF_SDC_TIMER) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_handoff_sdc.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 \
	    || { tail -n 20 $$(@D)/logs/sdc_$$*.log; exit 1; }
	grep "^Constraints:" $$(@D)/logs/sdc_$$*.log

# Time the stand-alone constraints against the signed-off ones
HANDOFF_CHECK_$(1) := $(or $($(2)_CHECK_OUT),$(HANDOFF_BUILD)/check/$(1))

handoff-sdc-check-$(1): $$(HANDOFF_CHECK_$(1))/report.rst

$$(HANDOFF_CHECK_$(1))/signed/unit_slack.csv: $$($(2)_DEF) $$($(2)_SPEF) $$($(2)_SDC_FILES) $$($(2)_LIBERTY_ss) $$($(2)_LIBERTY_ff) \
    $$($(2)_LEFS) scripts/unit_slack.py scripts/unit_slack.tcl
	$$(call HANDOFF_CHECK,$(2)) --revision "$$(HANDOFF_REVISION_$(1))" --layout $$($(2)_DEF) --spef $$($(2)_SPEF) --sdc $$($(2)_SDC) --out $$(@D)

$$(HANDOFF_CHECK_$(1))/handoff/unit_slack.csv: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_SDCS_$(1))) $$($(2)_LIBERTY_ss) $$($(2)_LIBERTY_ff) \
    $$($(2)_LEFS) scripts/unit_slack.py scripts/unit_slack.tcl
	$$(call HANDOFF_CHECK,$(2)) --revision "$$(HANDOFF_REVISION_$(1))" --layout $$($(2)_DEF) --spef $$($(2)_SPEF) --sdc $$(firstword $$^) \
	    --sdc-for $$(foreach scene,$(HANDOFF_SDC_SCENES),$$(call uppercase_corner,$$(scene))=$(HANDOFF_DIR)/$(1)/$$(HANDOFF_NAME_$(1))_$$(scene).sdc) \
	    --out $$(@D)

$$(HANDOFF_CHECK_$(1))/report.rst: $$(HANDOFF_CHECK_$(1))/signed/unit_slack.csv $$(HANDOFF_CHECK_$(1))/handoff/unit_slack.csv scripts/handoff_sdc_check.py
	python3 scripts/handoff_sdc_check.py --revision "$$(HANDOFF_REVISION_$(1))" --signed $$(HANDOFF_CHECK_$(1))/signed \
	    --handoff $$(HANDOFF_CHECK_$(1))/handoff --tolerance $(HANDOFF_SDC_TOLERANCE) $$($(2)_CHECK_ARGS) \
	    --sdc $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_SDCS_$(1))) --report $$@.new
	mv $$@.new $$@
	cp $$@ runs/handoff_sdc_$(1).rst

# Copy the layout, its parasitics and the netlist
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)).def: $$($(2)_DEF)
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)).odb: $$($(2)_ODB)
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)).gds: $$($(2)_GDS)
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)).spef: $$($(2)_SPEF)
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)).v.gz: $$($(2)_NETLIST)
	mkdir -p $$(@D)
	gzip -n -9 -c $$< > $$@

# Copy the views into the repository
# Only the views, the constraints and the lists are kept. The databases, the
# GDS, the parasitics and the netlist stay in the build folder, and the
# manifest gives their hashes. Each view is renamed into place, because
# other groups of make signoff read committed views while it runs.
$$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_VIEWS_$(1))): $(HANDOFF_DIR)/$(1)/%: $$(HANDOFF_OUT_$(1))/%
	mkdir -p $$(@D)
	cp $$< $$@.new
	mv $$@.new $$@

# List the pins as built
pin-order-$(1): $(HANDOFF_DIR)/$(1)/pin_order.csv

$(HANDOFF_DIR)/$(1)/pin_order.csv: $$($(2)_DEF) scripts/pin_order.py doc/interface.rst
	mkdir -p $$(@D)
	python3 scripts/pin_order.py --def $$< --csv $$@ $$($(2)_PIN_ORDER_ARGS)

# List the scan chains
$(HANDOFF_DIR)/$(1)/scan_chains.csv: $$($(2)_SCAN_CHAINS) scripts/scan_chains.py
	mkdir -p $$(@D)
	python3 scripts/scan_chains.py --chains $$< --out $$@ $$($(2)_SCAN_CHAIN_ARGS)

# Write the manifest of every view
$(HANDOFF_DIR)/$(1)/MANIFEST.rst: $$(HANDOFF_COMMITTED_$(1)) $$(HANDOFF_COPIES_$(1)) scripts/manifest.py
	python3 scripts/manifest.py --out $$@ --title "$$(or $$($(2)_TITLE),$$(HANDOFF_REVISION_$(1))) hand-off manifest" \
	    --text "The files under $(HANDOFF_DIR)/$(1) are kept in the repository. The others are built by make handoff-$(1) and are not kept." \
	    $$(filter-out scripts/manifest.py,$$^)
endef

$(eval $(call handoff_revision,a0,A0))
$(eval $(call handoff_revision,b0,B0))

# Every revision, with the pins of B0 held to those of A0
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS)) pin-order

# The derivative's top is timed with its lanes as cells, so its endpoints
# fall into the top's own units.
handoff-sdc-check: handoff-sdc-check-a0 handoff-sdc-check-b0 handoff-sdc-check-dual

# Run the A0 check and its self-test side by side
# They share the sessions under the signed-off constraints, and each part runs
# four timer sessions, so CI runs them in one make with three jobs.
handoff-sdc-ci: $(A0_DEF) $(A0_SPEF)
	$(MAKE) --no-print-directory -j3 handoff-sdc-check-a0 handoff-sdc-check-selftest

# Check that the constraints check fails on a changed port budget
# A copy of the revision's functional file at SS with the node_ready input
# budget moved by 10 ps is timed in functional mode and must fail the
# comparison.
# Arguments: revision, prefix of its make variables, target, work folder, and
# the node_ready budget with its changed value in ps (320 and 330 unless
# given).
define handoff_sdc_selftest
HANDOFF_SDC_CHANGED_$(1) := $(4)/$$(HANDOFF_NAME_$(1))_func_ss.sdc

$(3): $$(HANDOFF_CHECK_$(1))/signed/unit_slack.csv $(HANDOFF_DIR)/$(1)/$$(HANDOFF_NAME_$(1))_func_ss.sdc \
    $(HANDOFF_DIR)/$(1)/$$(HANDOFF_NAME_$(1))_func_ff.sdc scripts/handoff_sdc_check.py
	mkdir -p $(4)
	sed -E '/-max .*\[get_ports \{node_ready\}\]/s/^set_input_delay $(or $(5),320)\.0000 /set_input_delay $(or $(6),330).0000 /' \
	    $(HANDOFF_DIR)/$(1)/$$(HANDOFF_NAME_$(1))_func_ss.sdc > $$(HANDOFF_SDC_CHANGED_$(1))
	test "$$$$(diff $(HANDOFF_DIR)/$(1)/$$(HANDOFF_NAME_$(1))_func_ss.sdc $$(HANDOFF_SDC_CHANGED_$(1)) | grep -c '^>')" = 1
	$$(call HANDOFF_CHECK,$(2)) --revision "$$(HANDOFF_REVISION_$(1))" --layout $$($(2)_DEF) --spef $$($(2)_SPEF) --sdc $$(HANDOFF_SDC_CHANGED_$(1)) --modes func \
	    --sdc-for func_SS=$$(HANDOFF_SDC_CHANGED_$(1)) func_FF=$(HANDOFF_DIR)/$(1)/$$(HANDOFF_NAME_$(1))_func_ff.sdc \
	    --out $(4)/handoff
	! python3 scripts/handoff_sdc_check.py --revision "$$(HANDOFF_REVISION_$(1))" --signed $$(HANDOFF_CHECK_$(1))/signed \
	    --handoff $(4)/handoff --modes func --tolerance $(HANDOFF_SDC_TOLERANCE) $$($(2)_CHECK_ARGS) \
	    --sdc $$(HANDOFF_SDC_CHANGED_$(1)) --report $(4)/report.rst
	grep -q "func SS node inputs setup" $(4)/report.rst
	@echo "$(3): the check failed on the changed budget, as it must"
endef

$(eval $(call handoff_sdc_selftest,a0,A0,handoff-sdc-check-selftest,$(HANDOFF_BUILD)/selftest/sdc))

pin-order: pin-order-a0 pin-order-b0
	python3 scripts/pin_order.py --def $(A0_DEF) --same-as $(B0_DEF)

# Check that the pin order check fails on a swapped pair
# A copy of the A0 DEF with two pins exchanged must fail both against the
# stack's order and against A0.
PIN_ORDER_SWAP := tri0_id[0] node_addr[0]
PIN_ORDER_SWAPPED := $(HANDOFF_BUILD)/selftest/swapped.def

pin-order-selftest: $(A0_DEF) scripts/pin_order.py
	mkdir -p $(dir $(PIN_ORDER_SWAPPED))
	python3 scripts/pin_order.py --def $(A0_DEF) --swap $(PIN_ORDER_SWAP) --out $(PIN_ORDER_SWAPPED)
	! python3 scripts/pin_order.py --def $(PIN_ORDER_SWAPPED) | tee $(PIN_ORDER_SWAPPED:.def=_order.log)
	grep -qF "the stack's order puts $(firstword $(PIN_ORDER_SWAP)) there" $(PIN_ORDER_SWAPPED:.def=_order.log)
	! python3 scripts/pin_order.py --def $(A0_DEF) --same-as $(PIN_ORDER_SWAPPED) | tee $(PIN_ORDER_SWAPPED:.def=_same.log)
	grep -qF "$(firstword $(PIN_ORDER_SWAP)) differs" $(PIN_ORDER_SWAPPED:.def=_same.log)
	@echo "pin-order-selftest: both checks failed on the swapped pair, as they must"
