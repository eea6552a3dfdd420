# Host resets, filter restarts and rate transfers

.PHONY: host-reset host-reset-self-test

# Run the RTL through independent host resets, restart requests between cycles and lane resets during a cycle's rate transfers
host-reset:
	bash tests/host_reset/run.sh

# Show that copies of the RTL that keep the published half, join the reset releases or hold the sequencer's offer fail, and the clean RTL passes
host-reset-self-test:
	bash tests/host_reset/run.sh --self-test
