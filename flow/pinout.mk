# Lherzolite-VTL pinout

# Included by the Makefile after the back-end stages, whose LAYOUT_DIR and TOP it uses.

PINOUT_DEF := $(LAYOUT_DIR)/6_final.def
VIEWS_DIR ?= build/views

.PHONY: pinout pinout-doc pinout-self-test

# Write the pinout of the final layout and hold the committed table to it
pinout: eco
	python3 scripts/pinout.py $(PINOUT_DEF) --csv $(VIEWS_DIR)/$(TOP)_pinout.csv --rst $(VIEWS_DIR)/$(TOP)_pinout.rst
	@diff -u doc/pinout.rst $(VIEWS_DIR)/$(TOP)_pinout.rst \
	    || { echo "pinout: FAIL, doc/pinout.rst differs from the final layout (make pinout-doc rewrites it)"; exit 1; }
	@echo "pinout: PASS, doc/pinout.rst matches the final layout"

pinout-doc: eco
	python3 scripts/pinout.py $(PINOUT_DEF) --rst doc/pinout.rst

# See the comparison fail on two pads swapped, and the script on a pad or a bond pad removed
pinout-self-test: eco
	python3 scripts/pinout.py $(PINOUT_DEF) --self-test doc/pinout.rst --work $(VIEWS_DIR)/self_test
