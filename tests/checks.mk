# Scan and reset checks

.PHONY: scan-sim xcheck xcheck-rtl xcheck-netlist

# Scan shift simulation of the stitched netlist
# The netlist is written from the placed DEF. Give SCAN_DEF for another
# layout, or SCAN_NETLIST for a netlist that the flow wrote, such as the
# routed one.
SCAN_DIR ?= $(BUILD)/scan
SCAN_DEF ?= $(LAYOUT_RESULTS)/3_place.def
SCAN_NETLIST ?= $(SCAN_DIR)/$(notdir $(SCAN_DEF:.def=.v))
SCAN_CHAINS ?= $(LAYOUT_RESULTS)/scan_chains.txt

$(SCAN_DIR)/$(notdir $(SCAN_DEF:.def=.v)): $(SCAN_DEF) scripts/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< LAYOUT_NETLIST=$@ \
	    openroad -exit -no_init -threads 4 scripts/write_netlist.tcl

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(SCAN_DIR)/run --simulator "$(SIMULATE_GATES)"

# Reset X-check of the RTL and of the synthesized netlist
XCHECK_DIR ?= $(BUILD)/xcheck

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	python3 scripts/xcheck.py --files $(FILES) --work $(XCHECK_DIR)/rtl --simulator "$(SIMULATE)"

xcheck-netlist: $(NETLIST)
	python3 scripts/xcheck.py --netlist $(NETLIST) --work $(XCHECK_DIR)/netlist --simulator "$(SIMULATE_GATES)"
