# Scan shift simulation

# Included by the Makefile, whose LAYOUT_DIR, LAYOUT_ENV, PNR and THREADS it uses.

SCAN_SIM_DIR ?= build/scan/sim
SCAN_FINAL_DEF ?= $(LAYOUT_DIR)/6_final.def
SCAN_ECO_DEF ?= $(LAYOUT_DIR)/9_eco.def
SCAN_ECO_NETLIST ?= $(LAYOUT_DIR)/9_eco.v
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_chains.txt

.PHONY: scan-sim

# Shift a pattern through every chain of the final layout, and through a copy with two chains crossed
# Take the ECO's netlist where the final DEF is the ECO's DEF and the netlist is not older than it;
# otherwise write the netlist from the final DEF. Nothing of the layout is rebuilt here.
scan-sim:
	@mkdir -p $(SCAN_SIM_DIR)
	@test -f $(SCAN_FINAL_DEF) || { echo "scan-sim: no final layout $(SCAN_FINAL_DEF), run make eco first"; exit 1; }
	@if [ -f $(SCAN_ECO_NETLIST) ] && [ ! $(SCAN_ECO_NETLIST) -ot $(SCAN_ECO_DEF) ] && cmp -s $(SCAN_ECO_DEF) $(SCAN_FINAL_DEF); then \
	    netlist=$(SCAN_ECO_NETLIST); \
	    echo "scan-sim: netlist $$netlist, written with $(SCAN_FINAL_DEF)"; \
	else \
	    netlist=$(SCAN_SIM_DIR)/final.v; \
	    echo "scan-sim: writing $$netlist from $(SCAN_FINAL_DEF)"; \
	    $(LAYOUT_ENV) EQUIV_DEF=$(SCAN_FINAL_DEF) EQUIV_VERILOG=$$netlist \
	        $(PNR) tools/equiv_netlist.tcl > $(SCAN_SIM_DIR)/final_netlist.log 2>&1 \
	        || { echo "scan-sim: netlist not written, see $(SCAN_SIM_DIR)/final_netlist.log"; exit 1; }; \
	fi; \
	python3 scripts/scan_shift_sim.py --netlist $$netlist --chains $(SCAN_ORDER) --work $(SCAN_SIM_DIR) --threads $(THREADS)
