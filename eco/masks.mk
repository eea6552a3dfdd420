# Mask change list of revision B

# Included by the Makefile after eco/revb.mk, whose TOP, THREADS, REVB_GDS and gds and revb targets it uses.

MASKS_RELEASE_GDS ?= build/layout/$(TOP).gds
MASKS_REVB_GDS ?= $(or $(REVB_GDS),build/revb/layout/$(TOP).gds)
MASKS_DIR ?= build/revb/masks
MASKS_SELF_TEST_DIR ?= build/masks/self_test
PYTHON_EXE ?= python3

.PHONY: masks masks-run masks-self-test masks-self-test-run

# Build revision B's layout first where revb.mk defines it
masks: gds $(if $(REVB_GDS),revb)
	@$(MAKE) --no-print-directory masks-run

# XOR the release's GDS with revision B's and fail on any layer outside Metal1 to Metal5 and Via1 to Via4
masks-run:
	$(PYTHON_EXE) scripts/gds_mask_diff.py $(MASKS_RELEASE_GDS) $(MASKS_REVB_GDS) --out $(MASKS_DIR) --threads $(THREADS)

masks-self-test: gds
	@$(MAKE) --no-print-directory masks-self-test-run

# See the comparison fail on a standard cell moved by 3 um and on broken inputs, and pass a Metal3 and Via2 edit
masks-self-test-run:
	$(PYTHON_EXE) scripts/gds_mask_diff.py $(MASKS_RELEASE_GDS) --self-test --out $(MASKS_SELF_TEST_DIR) --threads $(THREADS)
