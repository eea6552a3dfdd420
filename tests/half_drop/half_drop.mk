# Half ready during a filter cycle

.PHONY: half-drop half-drop-self-test

# Run the RTL with a slowed core clock: a half ready that arrives during a filter cycle is dropped and sets STATUS[6]
half-drop:
	bash tests/half_drop/run.sh

# Show that a copy of the RTL that keeps such a half ready and starts it after the running cycle fails, and one without the flag
half-drop-self-test:
	bash tests/half_drop/run.sh --self-test
