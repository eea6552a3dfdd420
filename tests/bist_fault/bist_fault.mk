# Memory BIST failure reports

.PHONY: bist-fault-test bist-fault-self-test

# Run the good, stuck-cell and signature register cases
bist-fault-test:
	bash tests/bist_fault/run.sh

# Show that a result other than the expected one fails the test
bist-fault-self-test:
	bash tests/bist_fault/run.sh --self-test
