# Testbench runs in four states

.PHONY: four-state-test four-state-self-test four-state-netlist four-state-netlist-self-test reset-xcheck reset-xcheck-rtl

# Run the resets and workload runs from unknown memories and registers
four-state-test:
	bash tests/fourstate/run.sh

# Show that a failing, unknown or unfinished run fails the test
four-state-self-test:
	bash tests/fourstate/run.sh --self-test

# Run the same two runs on the delivered netlist
four-state-netlist:
	$(call sim_netlist_check,four-state-netlist)
	bash tests/fourstate/run.sh --netlist $(SIM_NETLIST)

# Show the netlist runs failing on an unknown dump word and on an output flop left out of reset
four-state-netlist-self-test:
	$(call sim_netlist_check,four-state-netlist-self-test)
	bash tests/fourstate/run.sh --netlist $(SIM_NETLIST) --self-test

RESET_XCHECK_DIR ?= build/netsim/xcheck

# Check every pin and clock gate enable through reset and a BIST run on the RTL and the delivered
# netlist, and on copies with one reset cut
reset-xcheck:
	$(call sim_netlist_check,reset-xcheck)
	python3 scripts/reset_xcheck.py --netlist $(SIM_NETLIST) --work $(RESET_XCHECK_DIR)

# Run the same check on the RTL alone, which needs no layout
reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py --work $(RESET_XCHECK_DIR)_rtl
