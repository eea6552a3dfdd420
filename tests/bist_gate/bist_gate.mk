# BIST start behind the clock gates

SIM_NETLIST ?= build/views/vtl_chip.v

.PHONY: bist-gate bist-gate-self-test bist-gate-netlist bist-gate-netlist-self-test

# Start runs after a long idle, around the chip reset, from a one-cycle pulse and with second rises,
# and hold a failing result
bist-gate:
	bash tests/bist_gate/run.sh

# Show that copies of the RTL that start from the detect, let a rise in RELEASE set the request,
# close the gates in RELEASE or clear the fail bits in IDLE all fail
bist-gate-self-test:
	bash tests/bist_gate/run.sh --self-test

# Run the same cases on the delivered netlist, timed from the pins and a macro pin
bist-gate-netlist:
	$(call sim_netlist_check,bist-gate-netlist)
	bash tests/bist_gate/run.sh --netlist $(SIM_NETLIST)

# Show that netlist copies with the controller gate's enable or the start request's D tied low fail
bist-gate-netlist-self-test:
	$(call sim_netlist_check,bist-gate-netlist-self-test)
	bash tests/bist_gate/run.sh --netlist $(SIM_NETLIST) --self-test
