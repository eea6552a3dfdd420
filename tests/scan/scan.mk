# Scan shift simulation

# Included by the Makefile, whose LAYOUT_DIR and THREADS it uses.

# Delivered netlist, which the scan, BIST and reset simulations all read
SIM_NETLIST ?= build/views/vtl_chip.v

# Stop a simulation target whose netlist is missing or older than the final layout
# $(1) target name
define sim_netlist_check
	@test -f $(SIM_NETLIST) || { echo "$(1): FAIL, no netlist $(SIM_NETLIST); write it with make views, or name one with SIM_NETLIST=FILE"; exit 1; }
	@test ! $(SIM_NETLIST) -ot $(LAYOUT_DIR)/6_final.odb || { echo "$(1): FAIL, $(SIM_NETLIST) is older than $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@echo "$(1): netlist $(SIM_NETLIST)"
endef

SCAN_SIM_DIR ?= build/scan/sim
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_chains.txt

.PHONY: scan-sim

# Shift a pattern through every chain and clock gate of the netlist, through a copy with two chains
# crossed and through two copies with one gate's test enable tied low
scan-sim:
	$(call sim_netlist_check,scan-sim)
	@test -f $(SCAN_ORDER) || { echo "scan-sim: FAIL, no chain order $(SCAN_ORDER)"; exit 1; }
	python3 scripts/scan_shift_sim.py --netlist $(SIM_NETLIST) --chains $(SCAN_ORDER) --work $(SCAN_SIM_DIR) --threads $(THREADS)
