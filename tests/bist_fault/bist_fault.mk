# Memory BIST failure reports

.PHONY: bist-fault-test bist-fault-self-test bist-fault-netlist bist-fault-netlist-self-test

# Run the good, stuck-cell and signature register cases
bist-fault-test:
	bash tests/bist_fault/run.sh

# Show that a result other than the expected one fails the test
bist-fault-self-test:
	bash tests/bist_fault/run.sh --self-test

# Run the same cases on the delivered netlist, whose names the forces and faults take
bist-fault-netlist:
	$(call sim_netlist_check,bist-fault-netlist)
	bash tests/bist_fault/run.sh --netlist $(SIM_NETLIST)

# Show that a wrong result and a name missing from the netlist both fail
bist-fault-netlist-self-test:
	$(call sim_netlist_check,bist-fault-netlist-self-test)
	bash tests/bist_fault/run.sh --netlist $(SIM_NETLIST) --self-test
