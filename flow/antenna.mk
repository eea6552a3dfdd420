# Lherzolite-VTL antenna check of the final GDS

# Included by the Makefile, whose stage macro, TOP, FINAL_GDS, FINAL_DEF and THREADS it uses.

ANTENNA_DIR ?= build/antenna
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_TOP ?= $(TOP)
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK ?= $(ANTENNA_RULES)/antenna.drc
ANTENNA_NAME ?= kit
ANTENNA_CHECK_ARGS ?=
PYTHON_EXE ?= python3

.PHONY: antenna-gds antenna-gds-run antenna-gds-strict antenna-gds-strict-run antenna-gds-self-test

# The antenna stamps stay in their own folder
antenna-%: private STAMPS = $(ANTENNA_DIR)/stamps

antenna-gds: gds
	@$(MAKE) --no-print-directory antenna-gds-run

# Run the deck only when the GDS or the deck has changed, then judge its report
# The deck reads a relative report path from the GDS's folder, so both paths are given whole.
# A failed run keeps its report aside as report.failed, so that the next call runs the deck again.
antenna-gds-run:
	@mkdir -p $(ANTENNA_DIR)
	@test -f $(ANTENNA_GDS) || { echo "antenna: no GDS at $(ANTENNA_GDS)"; exit 1; }
	$(call stage,antenna_$(ANTENNA_NAME),$(ANTENNA_GDS) $(ANTENNA_DECK) $(ANTENNA_RULES)/sg13g2_tech_default.json,$(ANTENNA_DIR)/report.lyrdb,\
	    rm -f $(ANTENNA_DIR)/report.lyrdb $(ANTENNA_DIR)/report.failed; start=$$(date +%s); \
	    klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	        -rd report=$(abspath $(ANTENNA_DIR))/report.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/run.log 2>&1; \
	    code=$$?; echo "exit $$code seconds $$(( $$(date +%s) - start ))" > $(ANTENNA_DIR)/status; \
	    if [ $$code -ne 0 ] && [ -e $(ANTENNA_DIR)/report.lyrdb ]; then mv $(ANTENNA_DIR)/report.lyrdb $(ANTENNA_DIR)/report.failed; fi)
	$(PYTHON_EXE) scripts/check_antenna_gds.py --report $(ANTENNA_DIR)/report.lyrdb --log $(ANTENNA_DIR)/run.log \
	    --status $(ANTENNA_DIR)/status --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --def $(FINAL_DEF) \
	    --deck $(ANTENNA_NAME) --summary $(ANTENNA_DIR)/summary.txt --json $(ANTENNA_DIR)/markers.json $(ANTENNA_CHECK_ARGS)

# Count every net without a protection diode at the layer being etched, as the process sees it
# The kit's deck takes a net as protected once any layer joins a diffusion to it, even where only
# a higher metal joins the driver. This copy is made at run time from the kit's deck.
antenna-gds-strict: gds
	@$(MAKE) --no-print-directory antenna-gds-strict-run

# Fail if an edit no longer applies, since the copy would then judge as the kit's deck does
antenna-gds-strict-run:
	@mkdir -p $(ANTENNA_DIR)/strict
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_RULES)'|" $(ANTENNA_RULES)/antenna.drc > $(ANTENNA_DIR)/strict/antenna_strict.drc
	@grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/strict/antenna_strict.drc \
	    && grep -q '{ "d" => diode, var =>' $(ANTENNA_DIR)/strict/antenna_strict.drc \
	    && grep -q 'area(d) > 0.16 ? 0 : area(' $(ANTENNA_DIR)/strict/antenna_strict.drc \
	    && grep -q "^script_dir = '$(ANTENNA_RULES)'" $(ANTENNA_DIR)/strict/antenna_strict.drc \
	    || { echo "antenna: FAIL the kit's deck no longer takes the strict edits"; exit 1; }
	@$(MAKE) --no-print-directory antenna-gds-run ANTENNA_DIR=$(ANTENNA_DIR)/strict ANTENNA_NAME=strict \
	    ANTENNA_DECK=$(ANTENNA_DIR)/strict/antenna_strict.drc ANTENNA_CHECK_ARGS='--may-stand 200:220'

# See the check fail on a plate on an output pad's net, on wiring into a cell's inner net and on
# broken runs, and the strict copy fail on a driver that only Metal3 joins
antenna-gds-self-test:
	$(PYTHON_EXE) scripts/antenna_self_test.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --top $(TOP) \
	    --work $(ANTENNA_DIR)/self_test --make '$(MAKE) --no-print-directory'
