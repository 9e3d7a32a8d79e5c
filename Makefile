# Amla-BVH build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth report-synth equivalence early place route bench model signoff ci ci-function ci-released ci-dual-bench ci-dual ci-1g6 clean FORCE

TOP := amla_bvh
THREADS ?= 8
FILES ?= rtl/files.f
SDC := constraints/amla_bvh.sdc
RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(FILES) 2>/dev/null)

# Outputs
# build is a link to /var/cache/amla-bvh that each developer makes by hand.
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
NETLIST = $(SYNTH_DIR)/$(TOP).v

# Slow-corner libraries
# LVT comes first and gives the flip-flops. SLVT adds logic only. The
# memories come last because their views are in ns and pF.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LOGIC_LIBS := SIMPLE_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz AO_VT_SS_nldm_211120.lib.gz OA_VT_SS_nldm_211120.lib.gz
MEMORIES := fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
LIBERTY := $(addprefix $(PLATFORM_LIB)/asap7sc7p5t_,$(subst _VT_,_LVT_,$(LOGIC_LIBS)) SEQ_LVT_SS_nldm_220123.lib $(subst _VT_,_SLVT_,$(LOGIC_LIBS))) \
           $(addprefix $(PLATFORM_LIB)/,$(addsuffix .lib,$(MEMORIES)))

# Stamp the content of a stage's inputs
# The stamp is rewritten only when the hashes change, so a stage is redone
# after an edit and never after a mere touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

all: synth report-synth equivalence

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(FILES) $(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(LIBERTY),$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(SYNTHESIZE) $(TOP) $(FILES) $(SDC) $(SYNTH_DIR) $(THREADS) $(LIBERTY) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Synthesis figures
report-synth: $(SYNTH_DIR)/figures.txt
	@cat $<
	@tail -n +2 $(SYNTH_DIR)/reports/results.txt

$(SYNTH_DIR)/figures.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) scripts/report_synth.py,)

$(SYNTH_DIR)/figures.txt: $(SYNTH_DIR)/figures.sha256
	python3 scripts/report_synth.py $(NETLIST) --liberty $(LIBERTY) --json $(SYNTH_DIR)/figures.json > $@

# Equivalence of the synthesized netlist
# A paired proof against the RTL as synthesis read it, and a proof with free
# registers against the RTL written afresh, which does not rest on the
# synthesis record of removed register bits.
equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SYNTH_DIR)/words.v $(FILES) $(RTL) $(PROVE_SCRIPT) tools/tools.mk $(LIBERTY),$(PROVE_VERSION))

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(PROVE) --top $(TOP) --netlist $(NETLIST) --words $(SYNTH_DIR)/words.v --free --files $(FILES) \
	    --stages $(SYNTH_DIR)/stages --liberty $(LIBERTY) --work $(EQUIVALENCE_DIR)/job --threads $(THREADS) \
	    2>&1 | tee $(EQUIVALENCE_DIR)/equivalence.log
	cp $< $@

# Early sign-off of the constraints on the synthesized netlist
early: $(NETLIST)
	signoff run signoff/$(TOP).toml --early $(NETLIST)

# Layout
include flow/layout.mk
include flow/eco.mk
include flow/eco_report.mk
include flow/handoff.mk
include flow/unit_slack.mk
include flow/lane/lane.mk
include flow/1g6/1g6.mk

# Scan and reset checks
include tests/checks.mk
include tests/tests.mk
include rtl/dual/dual.mk
include rtl/1g6/1g6.mk
include flow/1g6/handoff.mk
include tests/1g6/1g6.mk
include tests/proofs/1g6/proofs.mk
include tests/lane/lane.mk
include tests/dual/dual_own.mk
include tests/unit/sorted_queue/sorted_queue.mk
include tests/proofs/proofs.mk
include flow/top/top.mk
include eco/b1/b1.mk

# Model, testbench and sign-off
include signoff/signoff.mk

# Run the released design's checks, the derivative's and the speed grade's side by side
# Each group is a make of its own, with its own stages in order. The
# released design's function checks read only its RTL, so they run apart
# from its layout, and so do the derivative's. The derivative's RTL copy is
# made once before the groups start, because both of its groups read it and
# its recipe empties its folder.
CI_GROUPS := ci-function ci-released ci-dual-bench ci-dual ci-1g6

ci:
	$(MAKE) --no-print-directory dual-rtl
	status=0; pids=""; \
	for group in $(CI_GROUPS); do $(MAKE) --no-print-directory -j1 $$group & pids="$$pids $$!:$$group"; done; \
	for entry in $$pids; do \
	    wait $${entry%%:*} || { echo "ci: $${entry#*:} failed"; status=1; }; \
	done; \
	exit $$status

ci-function: model function smoke two-lane own-capture capture-selftest jobs-selftest encoder-waiting-selftest

ci-released: synth report-synth equivalence check-floorplan early-placed scan-sim xcheck \
    layout-checks equivalence-final b0 released-checks-beside pin-order \
    pin-order-selftest manifest-selftest

ci-dual-bench: dual-rtl dual-bench dual-own-bench-ci lane-bench lane-survivor-bench lane-survivor-bench-selftest dual-packer \
    unit-sorted-queue unit-sorted-queue-selftest \
    dual-boundary dual-boundary-selftest unit-line-refusal

# The routed checks of both levels go side by side once the top is routed.
ci-dual: dual-rtl lane-synth lane-equivalence lane-place lane-early-placed lane-route lane-equivalence-final lane-scan-sim-final \
    top-place top-early-placed top-route dual-layout-checks top-equivalence-final top-equivalence-selftest pin-order-dual \
    top-check-floorplan

# 1g6-proofs-selftest holds a proof of 13 to 23 minutes, so it runs in
# make signoff and stays out of the group. The proofs run beside the early
# run and the routed layout check.
ci-1g6: 1g6-rtl 1g6-bench 1g6-own-capture 1g6-reset-sweep 1g6-reset-sweep-selftest 1g6-synth 1g6-report-synth 1g6-equivalence \
    1g6-eco 1g6-equivalence-final 1g6-equivalence-selftest 1g6-memory-inputs 1g6-memory-inputs-selftest \
    1g6-lef-compare 1g6-lef-compare-selftest 1g6-register-equivalence 1g6-register-equivalence-selftest \
    1g6-proofs-beside-checks

clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_DIR)

FORCE:
