# BIST background flag proof

.PHONY: bist-bg-proof bist-bg-proof-self-test

# Prove the surviving background flag mutant's outputs equal to the engine's by k-induction (about 20 s)
bist-bg-proof:
	bash tests/bist_bg_proof/run.sh

# Show that an output-changing copy gives a counterexample and an undecided proof fails (about 2 minutes)
bist-bg-proof-self-test:
	bash tests/bist_bg_proof/run.sh --self-test
