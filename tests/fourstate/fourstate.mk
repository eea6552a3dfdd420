# Testbench runs in four states

.PHONY: four-state-test four-state-self-test

# Run the resets and workload runs from unknown memories and registers
four-state-test:
	bash tests/fourstate/run.sh

# Show that a failing, unknown or unfinished run fails the test
four-state-self-test:
	bash tests/fourstate/run.sh --self-test
