# Lherzolite-VTL hand-off views

# Included by the Makefile, whose stage macro, TOP, LAYOUT_DIR, LAYOUT_ENV, PNR and THREADS it uses.

VIEWS_DIR ?= build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_READ := $(VIEWS_DIR)/readback
VIEWS_SELF := $(VIEWS_DIR)/self_test/views
FINAL_ODB := $(LAYOUT_DIR)/6_final.odb
PYTHON_EXE ?= python3

# Corners from slow to fast, and the sign-off modes with their SDC files
VIEWS_CORNERS := $(shell python3 -c 'import sys, tomllib; \
	rank = {"slow": 0, "typical": 1, "fast": 2}; \
	corners = tomllib.load(open(sys.argv[1], "rb"))["corner"]; \
	print(*[corner["name"] for corner in sorted(corners, key=lambda corner: rank[corner["role"]])])' \
	signoff/vtl_chip.limits.toml)
VIEWS_MODE_SDC := $(shell python3 -c 'import sys, tomllib; \
	modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	print(*[mode["name"] + "=" + sdc for mode in modes for sdc in mode["sdc"]])' \
	signoff/vtl_chip.toml)
VIEWS_MODES := $(sort $(foreach item,$(VIEWS_MODE_SDC),$(firstword $(subst =, ,$(item)))))
VIEWS_MAIN_MODE := $(firstword $(subst =, ,$(firstword $(VIEWS_MODE_SDC))))

# Cells left out of each netlist, which flow/views.tcl explains
VIEWS_LEFT_OUT_sim := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_*
VIEWS_LEFT_OUT_pg := sg13g2_fill_* bondpad_*
VIEWS_NETLIST_sim := $(VIEWS_DIR)/$(TOP).v
VIEWS_NETLIST_pg := $(VIEWS_DIR)/$(TOP).pg.v

VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
VIEWS_LIB_SDC := $(addprefix $(VIEWS_DIR)/constraints/,$(notdir $(patsubst $(VIEWS_MAIN_MODE)=%,%,$(filter $(VIEWS_MAIN_MODE)=%,$(VIEWS_MODE_SDC)))))
VIEWS := $(TOP).gds $(TOP).v $(TOP).pg.v $(TOP).lef $(notdir $(VIEWS_LIBS)) \
	$(VIEWS_CORNERS:%=$(TOP)_%.spef) $(VIEWS_MODES:%=$(TOP)_%.sdc)

VIEWS_ENV = $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(THREADS) \
	VIEWS_SIM_LEFT_OUT='$(VIEWS_LEFT_OUT_sim)' VIEWS_PG_LEFT_OUT='$(VIEWS_LEFT_OUT_pg)'
OPENROAD_READ = openroad -exit -no_init -threads $(THREADS)
STA_READ = sta -no_init -exit -threads $(THREADS)

# Show the end of a read-back log whose reader failed
views_show = || { tail -n 3 $(1); false; }

.PHONY: views views-check views-constraints views-gds views-netlists views-spef views-sdc views-read-lef \
	views-read-lib views-read-gds views-self-test

# The views' stamps stay in their own folder
views-%: private STAMPS = $(VIEWS_DIR)/stamps

views: gds pinout
	@start=$$(date +%s); $(MAKE) --no-print-directory views-check \
	    && echo "views: written and read back in $$(( $$(date +%s) - start )) s"

# Copy the constraints without driving cells, which the timing model would count into every arc
views-constraints:
	@[ -n "$(VIEWS_CORNERS)" ] && [ -n "$(VIEWS_MODES)" ] \
	    || { echo "views: no corners or modes read from signoff/vtl_chip.limits.toml and signoff/vtl_chip.toml"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/constraints $(VIEWS_LOGS) $(VIEWS_READ)
	@for file in constraints/*.sdc; do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEWS_DIR)/constraints/$$(basename $$file); \
	done

views-gds: views-constraints
	$(call stage,views_gds,$(FINAL_GDS),$(VIEWS_DIR)/$(TOP).gds,cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds)

views-netlists: views-constraints
	$(call stage,views_netlists,$(FINAL_ODB) flow/views.tcl flow/settings.tcl,$(VIEWS_DIR)/$(TOP).lef,\
	    $(VIEWS_ENV) $(PNR) flow/views.tcl > $(VIEWS_LOGS)/views.log 2>&1 $(call views_show,$(VIEWS_LOGS)/views.log))

views-spef: views-constraints
	$(call stage,views_spef,$(FINAL_ODB) flow/views_spef.tcl flow/settings.tcl,$(VIEWS_DIR)/$(TOP)_$(lastword $(VIEWS_CORNERS)).spef,\
	    $(VIEWS_ENV) VIEWS_CORNERS='$(VIEWS_CORNERS)' $(PNR) flow/views_spef.tcl > $(VIEWS_LOGS)/views_spef.log 2>&1 \
	    $(call views_show,$(VIEWS_LOGS)/views_spef.log))

views-sdc: views-constraints
	$(call stage,views_sdc,$(FINAL_ODB) flow/views_sdc.tcl flow/settings.tcl $(wildcard constraints/*.sdc),$(VIEWS_DIR)/$(TOP)_$(lastword $(VIEWS_MODES)).sdc,\
	    $(VIEWS_ENV) VIEWS_MODE_SDC='$(VIEWS_MODE_SDC)' $(PNR) flow/views_sdc.tcl > $(VIEWS_LOGS)/views_sdc.log 2>&1 \
	    $(call views_show,$(VIEWS_LOGS)/views_sdc.log))

# One session a corner
views-lib-%: views-spef
	$(call stage,views_lib_$*,$(FINAL_ODB) flow/views_lib.tcl flow/views_corners.tcl flow/settings.tcl $(VIEWS_DIR)/constraints/*.sdc $(VIEWS_DIR)/$(TOP)_$*.spef,$(VIEWS_DIR)/$(TOP)_$*.lib,\
	    $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIB_SDC='$(VIEWS_LIB_SDC)' $(PNR) flow/views_lib.tcl > $(VIEWS_LOGS)/views_lib_$*.log 2>&1 \
	    $(call views_show,$(VIEWS_LOGS)/views_lib_$*.log))

# Read each view back with a tool other than its writer
views-read-gds: views-gds
	$(call stage,views_read_gds,$(VIEWS_DIR)/$(TOP).gds $(FINAL_DEF) scripts/views_read_gds.py,$(VIEWS_READ)/gds.log,\
	    $(PYTHON_EXE) scripts/views_read_gds.py $(VIEWS_DIR)/$(TOP).gds --def $(FINAL_DEF) --top $(TOP) > $(VIEWS_READ)/gds.log 2>&1 \
	    $(call views_show,$(VIEWS_READ)/gds.log))

views-read-lef: views-netlists
	$(call stage,views_read_lef,$(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) scripts/views_read_lef.tcl scripts/views_read_common.tcl flow/settings.tcl,$(VIEWS_READ)/lef.log,\
	    $(LAYOUT_ENV) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef $(OPENROAD_READ) scripts/views_read_lef.tcl > $(VIEWS_READ)/lef.log 2>&1 \
	    $(call views_show,$(VIEWS_READ)/lef.log))

views-read-netlist-%: views-netlists
	$(call stage,views_read_netlist_$*,$(VIEWS_NETLIST_$*) $(FINAL_DEF) scripts/views_read_netlist.tcl scripts/views_read_common.tcl flow/settings.tcl,$(VIEWS_READ)/netlist_$*.log,\
	    $(LAYOUT_ENV) VIEWS_NETLIST=$(VIEWS_NETLIST_$*) VIEWS_NETLIST_KIND=$* VIEWS_LEFT_OUT='$(VIEWS_LEFT_OUT_$*)' \
	    $(OPENROAD_READ) scripts/views_read_netlist.tcl > $(VIEWS_READ)/netlist_$*.log 2>&1 $(call views_show,$(VIEWS_READ)/netlist_$*.log))

views-read-lib: $(VIEWS_CORNERS:%=views-lib-%) views-netlists
	$(call stage,views_read_lib,$(VIEWS_LIBS) $(VIEWS_DIR)/$(TOP).lef scripts/views_read_lib.tcl scripts/views_read_common.tcl flow/settings.tcl,$(VIEWS_READ)/lib.log,\
	    $(LAYOUT_ENV) VIEWS_LIBS='$(VIEWS_LIBS)' VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_WORK=$(VIEWS_READ) \
	    $(STA_READ) scripts/views_read_lib.tcl > $(VIEWS_READ)/lib.log 2>&1 $(call views_show,$(VIEWS_READ)/lib.log))

views-read-spef-%: views-spef views-sdc views-netlists
	$(call stage,views_read_spef_$*,$(VIEWS_DIR)/$(TOP)_$*.spef $(VIEWS_NETLIST_sim) $(VIEWS_DIR)/$(TOP)_$(VIEWS_MAIN_MODE).sdc scripts/views_read_spef.tcl scripts/views_read_common.tcl flow/views_corners.tcl flow/settings.tcl,$(VIEWS_READ)/spef_$*.log,\
	    $(LAYOUT_ENV) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS_NETLIST_sim) \
	    VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(VIEWS_MAIN_MODE).sdc $(STA_READ) scripts/views_read_spef.tcl > $(VIEWS_READ)/spef_$*.log 2>&1 \
	    $(call views_show,$(VIEWS_READ)/spef_$*.log))

views-read-sdc-%: views-sdc views-netlists
	$(call stage,views_read_sdc_$*,$(VIEWS_DIR)/$(TOP)_$*.sdc $(VIEWS_NETLIST_sim) scripts/views_read_sdc.tcl scripts/views_read_common.tcl flow/settings.tcl,$(VIEWS_READ)/sdc_$*.log,\
	    $(LAYOUT_ENV) VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$*.sdc VIEWS_NETLIST=$(VIEWS_NETLIST_sim) \
	    $(STA_READ) scripts/views_read_sdc.tcl > $(VIEWS_READ)/sdc_$*.log 2>&1 $(call views_show,$(VIEWS_READ)/sdc_$*.log))

# Print the read-back line of every view, and fail if one is missing
views-check: views-read-gds views-read-netlist-sim views-read-netlist-pg views-read-lef views-read-lib \
	$(VIEWS_CORNERS:%=views-read-spef-%) $(VIEWS_MODES:%=views-read-sdc-%)
	@grep -h "^views:   " $(VIEWS_READ)/lib.log
	@status=0; \
	for view in $(VIEWS); do \
	    grep -h "^views: $$view read back" $(VIEWS_READ)/*.log || { echo "views: $$view has no read-back line"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "views: all $(words $(VIEWS)) views read back"

# Feed the readers bad copies, each of which must fail for its own fault
# The cases: a pin without its shape and a cut-off file for the abstract, a net without its
# parasitics, an SDC name that matches nothing, and a fast model with the slow corner's delays.
views-self-test: views-netlists views-spef views-sdc $(VIEWS_CORNERS:%=views-lib-%)
	@rm -rf $(VIEWS_SELF) && mkdir -p $(VIEWS_SELF)
	@awk '/^  PIN pps$$/ {pin = 1} pin && /^    PORT$$/ {port = 1} port {port = !/^    END$$/; next} /^  END pps$$/ {pin = 0} {print}' \
	    $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_SELF)/pin_shape.lef
	@head -c 20000 $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_SELF)/cut_off.lef
	@awk '/^\*D_NET/ && !done {skip = 1} skip {if (/^\*END/) {skip = 0; done = 1}; next} {print}' \
	    $(VIEWS_DIR)/$(TOP)_$(firstword $(VIEWS_CORNERS)).spef > $(VIEWS_SELF)/net_removed.spef
	@sed 's/get_ports {pps}/get_ports {pps_out}/' $(VIEWS_DIR)/$(TOP)_$(VIEWS_MAIN_MODE).sdc > $(VIEWS_SELF)/unmatched.sdc
	@cp $(filter-out $(lastword $(VIEWS_LIBS)),$(VIEWS_LIBS)) $(VIEWS_SELF)/
	@sed 's/^library ($(TOP)_$(firstword $(VIEWS_CORNERS)))/library ($(TOP)_$(lastword $(VIEWS_CORNERS)))/' \
	    $(firstword $(VIEWS_LIBS)) > $(VIEWS_SELF)/$(notdir $(lastword $(VIEWS_LIBS)))
	@status=0; \
	expect_fail() { \
	    name=$$1; reason=$$2; shift 2; \
	    env $(LAYOUT_ENV) "$$@" > $(VIEWS_SELF)/$$name.log 2>&1; code=$$?; \
	    line=$$(grep -m1 "^views: FAIL" $(VIEWS_SELF)/$$name.log); \
	    if [ $$code -ne 0 ] && echo "$$line" | grep -q "$$reason"; then echo "views-self-test: $$name rejected: $$line"; \
	    else echo "views-self-test: $$name ended with $$code, not with a failure for '$$reason' ($(VIEWS_SELF)/$$name.log)"; status=1; fi; \
	}; \
	expect_fail pin_shape "pps has no pin shape" VIEWS_LEF=$(VIEWS_SELF)/pin_shape.lef \
	    $(OPENROAD_READ) scripts/views_read_lef.tcl; \
	expect_fail cut_off "LEFPARS" VIEWS_LEF=$(VIEWS_SELF)/cut_off.lef \
	    $(OPENROAD_READ) scripts/views_read_lef.tcl; \
	expect_fail net_removed "has no parasitics" VIEWS_SPEF=$(VIEWS_SELF)/net_removed.spef \
	    VIEWS_CORNER=$(firstword $(VIEWS_CORNERS)) VIEWS_NETLIST=$(VIEWS_NETLIST_sim) \
	    VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$(VIEWS_MAIN_MODE).sdc $(STA_READ) scripts/views_read_spef.tcl; \
	expect_fail unmatched "pps_out' not found" VIEWS_SDC=$(VIEWS_SELF)/unmatched.sdc VIEWS_NETLIST=$(VIEWS_NETLIST_sim) \
	    $(STA_READ) scripts/views_read_sdc.tcl; \
	expect_fail slow_as_fast "not falling" VIEWS_LIBS='$(addprefix $(VIEWS_SELF)/,$(notdir $(VIEWS_LIBS)))' \
	    VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_WORK=$(VIEWS_SELF) $(STA_READ) scripts/views_read_lib.tcl; \
	exit $$status
