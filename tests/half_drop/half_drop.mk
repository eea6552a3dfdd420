# Half ready during a filter cycle

.PHONY: half-drop half-drop-self-test

# Run the release RTL with a slowed core clock: a half ready that arrives during a filter cycle is dropped
half-drop:
	bash tests/half_drop/run.sh

# Show that a copy of the RTL that keeps such a half ready and starts it after the running cycle fails
half-drop-self-test:
	bash tests/half_drop/run.sh --self-test
