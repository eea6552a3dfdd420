# Reciprocal seed bit sweep

.PHONY: recip-exhaustive recip-exhaustive-all recip-exhaustive-self-test

# Sweep every mantissa of 48 exponent and sign classes with seed bit 0 inverted (about 5 minutes)
recip-exhaustive:
	bash tests/recip_exhaustive/run.sh

# Sweep every FP32 operand (about 41 minutes on four workers)
recip-exhaustive-all:
	bash tests/recip_exhaustive/run.sh --all

# Show that seed bit 8 inverted and a corrupted seed each fail the sweep
recip-exhaustive-self-test:
	bash tests/recip_exhaustive/run.sh --self-test
