# Revision B's own checks and hand-off views

# Included by the Makefile after eco/revb.mk, whose REVB_SRC and REVB_JSON it uses, and after the
# views, pinout, checklist, simulation and antenna includes, whose targets it runs on revision B.

# Any layout can stand in for revision B's by these variables, the release's among them
REVB_LAYOUT ?= build/revb/layout
REVB_VIEWS ?= build/revb/views
REVB_OUT ?= build/signoff/revb
REVB_BENCH ?= $(REVB_SRC)/tb/vtl_chip_tb.sv
REVB_DESIGN ?= $(REVB_JSON)
REVB_CHIP_ID ?= 564C5402
REVB_MASKS ?= build/revb/masks
RELEASE_LAYOUT ?= build/layout

# The flop behind STATUS[6], and the read that the four-state self-test must see unknown with its reset cut
REVB_STATUS_NET ?= u_core.u_sequencer.half_dropped
REVB_STATUS_READ ?= 0x002.read.000000[xX]0,

REVB_DEF := $(REVB_LAYOUT)/6_final.def
REVB_FINAL_GDS := $(REVB_LAYOUT)/$(TOP).gds
REVB_NETLIST := $(REVB_VIEWS)/$(TOP).v
REVB_SIM = LAYOUT_DIR=$(REVB_LAYOUT) SIM_NETLIST=$(REVB_NETLIST)

.PHONY: revb-layout revb-views revb-views-self-test revb-pinout revb-checklist revb-checklist-self-test \
	revb-signal-layers revb-scan-sim revb-reset-xcheck revb-bist-netlist revb-bist-netlist-self-test \
	revb-four-state-netlist revb-four-state-netlist-self-test revb-four-state-test revb-bist-fault-test \
	revb-lanes-test revb-antenna revb-antenna-self-test revb-masks

# Stop at once where revision B's layout is incomplete
revb-layout:
	@for file in $(REVB_DEF) $(REVB_LAYOUT)/6_final.odb $(REVB_FINAL_GDS) $(REVB_LAYOUT)/scan_chains.txt; do \
	    test -s $$file || { echo "revb: FAIL, no $$file; make revb builds revision B's layout"; exit 1; }; \
	done
	@echo "revb: layout $(REVB_LAYOUT)"

# Write and read back the hand-off views with the release's targets, each Liberty in a session of its own
revb-views: revb-layout
	@start=$$(date +%s); $(MAKE) --no-print-directory views-check LAYOUT_DIR=$(REVB_LAYOUT) VIEWS_DIR=$(REVB_VIEWS) \
	    && $(MAKE) --no-print-directory revb-pinout \
	    && echo "revb-views: written and read back in $$(( $$(date +%s) - start )) s"

revb-views-self-test: revb-layout
	$(MAKE) --no-print-directory views-self-test LAYOUT_DIR=$(REVB_LAYOUT) VIEWS_DIR=$(REVB_VIEWS)

# Write the pinout and hold it to the committed table and to the release's layout
revb-pinout: revb-layout
	@mkdir -p $(REVB_VIEWS) $(REVB_OUT)_pinout
	python3 scripts/pinout.py $(REVB_DEF) --csv $(REVB_VIEWS)/$(TOP)_pinout.csv --rst $(REVB_VIEWS)/$(TOP)_pinout.rst
	python3 scripts/pinout.py $(RELEASE_LAYOUT)/6_final.def --csv $(REVB_OUT)_pinout/release_pinout.csv
	@diff -u doc/pinout.rst $(REVB_VIEWS)/$(TOP)_pinout.rst \
	    || { echo "revb-pinout: FAIL, doc/pinout.rst differs from revision B's layout"; exit 1; }
	@diff -u $(REVB_OUT)_pinout/release_pinout.csv $(REVB_VIEWS)/$(TOP)_pinout.csv \
	    || { echo "revb-pinout: FAIL, revision B's pinout differs from the release's"; exit 1; }
	python3 scripts/pinout.py $(REVB_DEF) --self-test doc/pinout.rst --work $(REVB_OUT)_pinout/self_test
	@echo "revb-pinout: PASS, equal to doc/pinout.rst and to the release's layout"

# Compare revision B's GDS with the release's mask by mask
revb-masks: revb-layout
	$(MAKE) --no-print-directory masks-run MASKS_RELEASE_GDS=$(RELEASE_LAYOUT)/$(TOP).gds MASKS_REVB_GDS=$(REVB_FINAL_GDS) \
	    MASKS_DIR=$(REVB_MASKS)

# Measure the checklist figures on revision B's DEF and GDS; every script runs, and any miss fails
# The chains must trace as on the release's layout, since the scan order file is the release's.
revb-checklist: revb-layout
	@mkdir -p $(REVB_OUT)_checklist
	@status=0; \
	python3 scripts/check_decap.py $(REVB_DEF) || status=1; \
	python3 scripts/check_spares_revb.py $(REVB_DEF) --reference $(RELEASE_LAYOUT)/6_final.def || status=1; \
	python3 scripts/check_chains.py $(REVB_DEF) | tee $(REVB_OUT)_checklist/chains.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/check_chains.py $(RELEASE_LAYOUT)/6_final.def > $(REVB_OUT)_checklist/chains_release.txt 2>&1; \
	if diff <(grep "^check_chains: chain [0-9]" $(REVB_OUT)_checklist/chains.txt) \
	        <(grep "^check_chains: chain [0-9]" $(REVB_OUT)_checklist/chains_release.txt) \
	    && [ "$$(grep -c "^check_chains: chain [0-9]" $(REVB_OUT)_checklist/chains.txt)" -eq 4 ]; then \
	    echo "revb-checklist: the four chains trace as on $(RELEASE_LAYOUT)"; \
	else echo "revb-checklist: FAIL, the chains differ from $(RELEASE_LAYOUT)'s"; status=1; fi; \
	python3 scripts/check_seal_ring.py $(REVB_FINAL_GDS) --top $(TOP) || status=1; \
	python3 scripts/check_gds_instances.py $(REVB_DEF) $(REVB_FINAL_GDS) --top $(TOP) || status=1; \
	python3 scripts/check_clocks.py $(REVB_DEF) --jobs $(THREADS) --log-dir $(REVB_OUT)_checklist/clocks || status=1; \
	exit $$status

# See each checklist script fail on a bad input, the GDS instance and spare checks on copies of revision B's layout
revb-checklist-self-test: revb-layout
	@mkdir -p $(REVB_OUT)_checklist
	@status=0; \
	$(MAKE) --no-print-directory checklist-self-test LAYOUT_DIR=$(REVB_LAYOUT) CHECKLIST_DIR=$(REVB_OUT)_checklist || status=1; \
	python3 scripts/check_spares_revb.py $(REVB_DEF) --self-test --work $(REVB_OUT)_checklist/spares || status=1; \
	python3 scripts/check_signal_layers.py tests/cases/signal_above_metal5.def; code=$$?; \
	if [ $$code -eq 1 ]; then echo "self-test: check_signal_layers.py failed on its bad input, as it must"; \
	else echo "self-test: check_signal_layers.py ended with $$code on its bad input, not with the miss of 1"; status=1; fi; \
	exit $$status

revb-signal-layers: revb-layout
	python3 scripts/check_signal_layers.py $(REVB_DEF)

# Simulate revision B's delivered netlist with the release's targets, the testbench from revision B's sources
revb-scan-sim: revb-layout
	$(MAKE) --no-print-directory scan-sim $(REVB_SIM) SCAN_SIM_DIR=$(REVB_OUT)_scan

revb-reset-xcheck: revb-layout
	@test -f $(REVB_NETLIST) || { echo "revb-reset-xcheck: FAIL, no netlist $(REVB_NETLIST); make revb-views writes it"; exit 1; }
	@test ! $(REVB_NETLIST) -ot $(REVB_LAYOUT)/6_final.odb || { echo "revb-reset-xcheck: FAIL, $(REVB_NETLIST) is older than the layout"; exit 1; }
	python3 scripts/reset_xcheck.py --netlist $(REVB_NETLIST) --work $(REVB_OUT)_xcheck --design $(REVB_DESIGN)

revb-bist-netlist: revb-layout
	BIST_FAULT_WORK=$(REVB_OUT)_bist_fault BIST_FAULT_CHIP_ID=$(REVB_CHIP_ID) \
	    $(MAKE) --no-print-directory bist-fault-netlist $(REVB_SIM)

revb-bist-netlist-self-test: revb-layout
	BIST_FAULT_WORK=$(REVB_OUT)_bist_fault_self_test BIST_FAULT_CHIP_ID=$(REVB_CHIP_ID) \
	    $(MAKE) --no-print-directory bist-fault-netlist-self-test $(REVB_SIM)

revb-four-state-netlist: revb-layout
	FOURSTATE_WORK=$(REVB_OUT)_fourstate FOURSTATE_BENCH=$(REVB_BENCH) \
	    $(MAKE) --no-print-directory four-state-netlist $(REVB_SIM)

# Cut the reset of the flop behind STATUS[6] as well, and see the STATUS read after a chip reset turn unknown
revb-four-state-netlist-self-test: revb-layout
	@mkdir -p $(REVB_OUT)_fourstate_self_test
	FOURSTATE_WORK=$(REVB_OUT)_fourstate_self_test FOURSTATE_BENCH=$(REVB_BENCH) FOURSTATE_CUT_NET=$(REVB_STATUS_NET) \
	    $(MAKE) --no-print-directory four-state-netlist-self-test $(REVB_SIM) 2>&1 | tee $(REVB_OUT)_fourstate_self_test/run.log; \
	    test $${PIPESTATUS[0]} -eq 0
	@grep -q "^fourstate: self-test cut_net: PASS, rejected (ERROR .*$(REVB_STATUS_READ)" $(REVB_OUT)_fourstate_self_test/run.log \
	    || { echo "revb-four-state-netlist-self-test: FAIL, no STATUS read matching '$(REVB_STATUS_READ)' was rejected"; exit 1; }
	@echo "revb-four-state-netlist-self-test: PASS, STATUS is read unknown once $(REVB_STATUS_NET) is out of reset"

# Run the RTL-level checks of the release's list on revision B's sources
revb-four-state-test:
	FOURSTATE_WORK=$(REVB_OUT)_fourstate_rtl FOURSTATE_DESIGN=$(REVB_DESIGN) FOURSTATE_BENCH=$(REVB_BENCH) \
	    bash tests/fourstate/run.sh

revb-bist-fault-test:
	BIST_FAULT_WORK=$(REVB_OUT)_bist_fault_rtl BIST_FAULT_DESIGN=$(REVB_DESIGN) BIST_FAULT_CHIP_ID=$(REVB_CHIP_ID) \
	    bash tests/bist_fault/run.sh

revb-lanes-test:
	LANES_WORK=$(REVB_OUT)_lanes LANES_DESIGN=$(REVB_DESIGN) LANES_BENCH=$(REVB_BENCH) bash tests/lanes/run.sh

# Run the kit's antenna deck on revision B's GDS, about half an hour on one core, outside the main list
revb-antenna: revb-layout
	$(MAKE) --no-print-directory antenna-gds-run LAYOUT_DIR=$(REVB_LAYOUT) ANTENNA_DIR=$(REVB_OUT)_antenna \
	    ANTENNA_GDS=$(REVB_FINAL_GDS)

revb-antenna-self-test: revb-layout
	$(MAKE) --no-print-directory antenna-gds-self-test LAYOUT_DIR=$(REVB_LAYOUT) ANTENNA_DIR=$(REVB_OUT)_antenna

# Run the strict copy of the antenna deck on revision B's GDS, outside the main list like the kit's deck
revb-antenna-strict: revb-layout
	$(MAKE) --no-print-directory antenna-gds-strict-run LAYOUT_DIR=$(REVB_LAYOUT) ANTENNA_DIR=$(REVB_OUT)_antenna \
	    ANTENNA_GDS=$(REVB_FINAL_GDS)
