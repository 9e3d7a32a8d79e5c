# Hand-off views

HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_DIR ?= handoff
HANDOFF_THREADS := 4
HANDOFF_REVISIONS := a0 b0
HANDOFF_MODE := func

.PHONY: handoff pin-order pin-order-selftest $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix pin-order-,$(HANDOFF_REVISIONS))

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

# Corner libraries
# The memories have one typical view, which both corners read.
HANDOFF_LIBERTY_ss := $(LIBERTY)
HANDOFF_LIBERTY_ff := $(subst _SS_,_FF_,$(LIBERTY))

HANDOFF_VIEW_SCRIPTS := scripts/model_sdc.py scripts/write_timing_view.tcl scripts/write_abstract.tcl

# Views of one revision
# Arguments: revision, prefix of its make variables.
define handoff_revision
HANDOFF_OUT_$(1) := $(HANDOFF_BUILD)/$(1)
HANDOFF_NAME_$(1) := $(TOP)_$(1)
HANDOFF_VIEWS_$(1) := $$(HANDOFF_NAME_$(1)).lef $$(HANDOFF_NAME_$(1))_ss.lib $$(HANDOFF_NAME_$(1))_ff.lib $$(notdir $$($(2)_SDC_FILES))
HANDOFF_COPIES_$(1) := $$(addprefix $$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)),.def .odb .gds .spef .v.gz)
HANDOFF_COMMITTED_$(1) := $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_VIEWS_$(1)) pin_order.csv scan_chains.csv)

handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST.rst

# Stamp the inputs of the timing views and the abstract
$$(HANDOFF_OUT_$(1))/views.sha256: $$($(2)_SPEF) FORCE
	$$(call stamp,$$($(2)_ODB) $$($(2)_SPEF) $$($(2)_SDC_FILES) $(HANDOFF_VIEW_SCRIPTS) $$(HANDOFF_LIBERTY_ss) $$(HANDOFF_LIBERTY_ff),$$(LAYOUT_VERSION) $(HANDOFF_MODE))

# Leave the driving cells out of the constraints
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_model.sdc: $$(HANDOFF_OUT_$(1))/views.sha256
	python3 scripts/model_sdc.py --sdc $$($(2)_SDC) --out $$@

# Write each corner's timing view in a session of its own
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_%.lib: $$(HANDOFF_OUT_$(1))/views.sha256 $$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_model.sdc
	mkdir -p $$(@D)/logs
	VIEW_ODB=$$($(2)_ODB) VIEW_SPEF=$$($(2)_SPEF) VIEW_SDC=$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1))_model.sdc \
	    VIEW_LIBERTY="$$(HANDOFF_LIBERTY_$$*)" VIEW_LIBRARY=$$(HANDOFF_NAME_$(1))_$$* VIEW_REVISION=$(2) \
	    VIEW_OUT=$$@ SIGNOFF_MODE=$(HANDOFF_MODE) \
	    $$(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_timing_view.tcl 2>&1 | tee $$(@D)/logs/$$*.log

# Write the abstract
$$(HANDOFF_OUT_$(1))/$$(HANDOFF_NAME_$(1)).lef: $$(HANDOFF_OUT_$(1))/views.sha256
	mkdir -p $$(@D)/logs
	VIEW_ODB=$$($(2)_ODB) VIEW_REVISION=$(2) VIEW_OUT=$$@ \
	    $$(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_abstract.tcl 2>&1 | tee $$(@D)/logs/lef.log

# Copy the constraints as signed off
$$(addprefix $$(HANDOFF_OUT_$(1))/,$$(notdir $$($(2)_SDC_FILES))): $$($(2)_SDC_FILES)
	mkdir -p $$(@D)
	cp $$(filter %/$$(@F),$$^) $$@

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
# manifest gives their hashes.
$$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_VIEWS_$(1))): $(HANDOFF_DIR)/$(1)/%: $$(HANDOFF_OUT_$(1))/%
	mkdir -p $$(@D)
	cp $$< $$@

# List the pins as built
pin-order-$(1): $(HANDOFF_DIR)/$(1)/pin_order.csv

$(HANDOFF_DIR)/$(1)/pin_order.csv: $$($(2)_DEF) scripts/pin_order.py doc/interface.rst
	mkdir -p $$(@D)
	python3 scripts/pin_order.py --def $$< --csv $$@

# List the scan chains
$(HANDOFF_DIR)/$(1)/scan_chains.csv: $$($(2)_SCAN_CHAINS) scripts/scan_chains.py
	mkdir -p $$(@D)
	python3 scripts/scan_chains.py --chains $$< --out $$@

# Write the manifest of every view
$(HANDOFF_DIR)/$(1)/MANIFEST.rst: $$(HANDOFF_COMMITTED_$(1)) $$(HANDOFF_COPIES_$(1)) scripts/manifest.py
	python3 scripts/manifest.py --out $$@ --title "$(2) hand-off manifest" \
	    --text "The files under $(HANDOFF_DIR)/$(1) are kept in the repository. The others are built by make handoff-$(1) and are not kept." \
	    $$(filter-out scripts/manifest.py,$$^)
endef

$(eval $(call handoff_revision,a0,A0))
$(eval $(call handoff_revision,b0,B0))

# Every revision, with the pins of B0 held to those of A0
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS)) pin-order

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
