# Equivalence checks

EQUIV_DIR ?= build/logic/equiv
EQUIV_WALL ?= 1800
EQUIV = python3 tools/equiv.py --design $(DESIGN_JSON) --wall $(EQUIV_WALL) --threads $(THREADS)

# Latest placed layout of the flow, from placement on
EQUIV_DEF ?= $(shell ls -t $(LAYOUT_DIR)/[4-9]_*.def 2>/dev/null | head -n 1)
EQUIV_PLACED = $(EQUIV_DIR)/placed.v

.PHONY: equiv equiv-synth equiv-faults equiv-placed-netlist

# Prove the synthesized netlist against the RTL, then the placed netlist against the synthesized one
equiv: equiv-synth equiv-placed-netlist
	$(EQUIV) --netlist $(EQUIV_PLACED) --golden $(NETLIST) --work $(EQUIV_DIR)/placed

equiv-synth: synth
	$(EQUIV) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages --work $(EQUIV_DIR)/synth

# Write the placed netlist from the DEF, which the checker cannot read
equiv-placed-netlist:
	@test -n "$(EQUIV_DEF)" || { echo "equiv: no placed DEF in $(LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	@echo "equiv: placed netlist from $(EQUIV_DEF)"
	$(LAYOUT_ENV) EQUIV_DEF=$(EQUIV_DEF) EQUIV_VERILOG=$(EQUIV_PLACED) \
	    $(PNR) tools/equiv_netlist.tcl > $(EQUIV_DIR)/placed_netlist.log 2>&1

# Show that both proofs fail on a netlist with one output inverted
equiv-faults: synth equiv-placed-netlist
	$(EQUIV) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages --work $(EQUIV_DIR)/fault_synth --fault pps
	$(EQUIV) --netlist $(EQUIV_PLACED) --golden $(NETLIST) --work $(EQUIV_DIR)/fault_placed --fault mbist_fail
