# Revision B: metal-only change of the release layout

# Included by the Makefile, whose stage macro, THREADS and TOP it uses.

REVB_DIR := build/revb
REVB_SRC := $(REVB_DIR)/src
REVB_JSON := eco/vtl_chip_revb.json
REVB_PATCHES := eco/revb_rtl.patch $(wildcard eco/revb_tb.patch)

.PHONY: revb-src revb-synth

# Copy the locked RTL and testbench and apply revision B's patches to the copy
revb-src:
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do patch -p1 -s -d $(REVB_SRC) < $$patch || exit 1; done
	@echo "revb-src: $(REVB_PATCHES) applied in $(REVB_SRC)"

# Synthesize the patched RTL with the release's script, for the equivalence checks of revision B
revb-synth: revb-src
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(REVB_JSON) SYNTH_DIR=$(REVB_DIR)/synth LAYOUT_DIR=$(REVB_DIR)/layout
