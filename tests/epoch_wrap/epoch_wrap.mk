# Filter epoch count wrap

.PHONY: epoch-wrap epoch-wrap-self-test

# Cross the wrap from 65,535 to 0 with a record 65,536 epochs old in the dump buffer, on three seeds
epoch-wrap:
	bash tests/epoch_wrap/run.sh

# Show that five copies of the RTL with the wrap handled wrongly each fail, and the good copy passes
epoch-wrap-self-test:
	bash tests/epoch_wrap/run.sh --self-test
