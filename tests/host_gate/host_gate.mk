# Host bridge and rate transfer clock gates

.PHONY: host-gate host-gate-self-test

# Time host accesses to the core cycle: the first after each reset, back to back, beside the sequencer's transfers and during host resets and BIST
host-gate:
	bash tests/host_gate/run.sh

# Show that copies of the RTL with a gate enable one cycle early or late, or missing an accept, fail, and the clean RTL passes
host-gate-self-test:
	bash tests/host_gate/run.sh --self-test
