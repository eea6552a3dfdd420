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

REVB_LAYOUT := $(REVB_DIR)/layout
REVB_STAMPS := $(REVB_LAYOUT)/stamps
REVB_DEF := $(REVB_LAYOUT)/6_final.def
REVB_GDS := $(REVB_LAYOUT)/$(TOP).gds

.PHONY: revb revb-eco revb-gds revb-picture

# Revision B's stamps stay in its own folder
revb-eco revb-gds: private STAMPS = $(REVB_STAMPS)

# Reconnect the spare cells on the rebuilt release database and route the touched nets
revb-eco: gds
	@mkdir -p $(REVB_LAYOUT)
	$(call stage,revb_eco,$(LAYOUT_DIR)/stamps/eco.sha flow/revb_eco.tcl flow/settings.tcl $(ROUTE_FINISH_HOOK) $(SDC_MODES),\
	    $(REVB_DEF),$(LAYOUT_ENV) FLOW_RESULTS=$(REVB_LAYOUT) ECO_START=$(LAYOUT_DIR)/6_final.odb \
	    $(PNR) flow/revb_eco.tcl > $(REVB_LAYOUT)/revb_eco.log 2>&1 && grep "^eco:\|^worst\|^tns" $(REVB_LAYOUT)/revb_eco.log \
	    && cp $(REVB_LAYOUT)/revb_eco.def $(REVB_DEF) && cp $(REVB_LAYOUT)/revb_eco.odb $(REVB_LAYOUT)/6_final.odb \
	    && cp $(LAYOUT_DIR)/scan_chains.txt $(REVB_LAYOUT)/scan_chains.txt)

# Merge revision B's GDS with the release's own script, seal ring and fill included
revb-gds: revb-eco
	$(call stage,revb_gds,$(REVB_STAMPS)/revb_eco.sha scripts/gds_merge.py scripts/fill.py,$(REVB_GDS),\
	    python3 scripts/gds_merge.py $(REVB_DEF) $(REVB_GDS) --top $(TOP) --work $(REVB_LAYOUT)/gds_work > $(REVB_LAYOUT)/gds.log 2>&1 && cat $(REVB_LAYOUT)/gds.log)

revb: revb-gds revb-synth

# Draw revision B's layout around the change: the spare group's cells and the nets routed again
revb-picture: revb-eco
	rm -f runs/vtl_chip_revb_eco.png
	PICTURE_DEF=$(REVB_DEF) PICTURE_PNG=$(abspath runs/vtl_chip_revb_eco.png) \
	    PICTURE_CELLS="$$(grep -o 'spare group spare_[0-9]*' $(REVB_LAYOUT)/revb_eco.log | cut -d' ' -f3 | sed 's/$$/_*/')" \
	    PICTURE_NETS="$$(grep -o 'nets to route: .*' $(REVB_LAYOUT)/revb_eco.log | cut -d: -f2 | tr -d ',')" \
	    $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/revb_picture.tcl > $(REVB_LAYOUT)/picture.log 2>&1
	@grep "^picture:" $(REVB_LAYOUT)/picture.log
	@test -s runs/vtl_chip_revb_eco.png
