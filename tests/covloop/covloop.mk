# Covariance loop latency

.PHONY: covloop-test covloop-self-test

# Time every VPUPD element at the strip pins against the bound of 8 cycles
covloop-test:
	bash tests/covloop/run.sh

# Show that a bound of 5 cycles and a corrupted bank read each fail the bench
covloop-self-test:
	bash tests/covloop/run.sh --self-test
