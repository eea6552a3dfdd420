# Lherzolite-VTL build

include tools/tools.mk

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
LAYOUT_DIR ?= build/layout
THREADS ?= 4

TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC := constraints/vtl_chip_func.sdc
SDC_READ := constraints/vtl_chip_func.sdc constraints/vtl_chip_mission.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMPS := $(LAYOUT_DIR)/stamps
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
UTILIZATION := $(shell awk '$$1 == "set" && $$2 == "utilization" {print $$3}' flow/settings.tcl)
CORE_SIDE := $(shell awk '$$1 == "set" && $$2 == "core_side" {print $$3}' flow/settings.tcl)

# Run a stage only when the content of its inputs or its command line has changed.
# $(1) stage name, $(2) input files, $(3) output that must exist, $(4) command.
# The stamp holds a hash of the inputs, so a fresh checkout with an old build/ reruns nothing.
define stage
	@mkdir -p $(STAMPS)
	@new=$$( { for file in $(2); do echo "$$file"; cat "$$file"; done; echo '$(subst ','\'',$(4))'; } | sha256sum | cut -c1-64) || exit 1; \
	if [ -e $(3) ] && [ "$$new" = "$$(cat $(STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    echo "$(1): running"; rm -f $(STAMPS)/$(1).sha; \
	    ( $(4) ) && echo "$$new" > $(STAMPS)/$(1).sha; \
	fi
endef

# Pick out one stage's part of the flow settings, so that a change to another stage's part reruns nothing here
settings_part = awk '/^\# (Design|Floorplan|Macros|Power grid|Placement)$$/ {keep = ($$0 == "\# Design" || $$0 == "\# $(1)")} keep' flow/settings.tcl > $(LAYOUT_DIR)/settings_$(2).tcl

LAYOUT_ENV = FLOW_RESULTS=$(LAYOUT_DIR) SYNTH_NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) \
	ROUTE_FINISH_HOOK=$(ROUTE_FINISH_HOOK)

.PHONY: synth floorplan place picture check-floorplan early clean-layout

synth:
	@mkdir -p $(SYNTH_DIR) $(STAMPS)
	@printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.f
	$(call stage,synth,$(DESIGN_JSON) $(RTL) tools/synth.tcl $(SDC_READ),$(NETLIST),\
	    DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f \
	    SYNTH_SDC=$(SDC_FUNC) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 && grep "FLOW-040" $(SYNTH_DIR)/synth.log)

floorplan: synth
	@mkdir -p $(LAYOUT_DIR)
	python3 scripts/core_size.py $(SYNTH_DIR)/cell_usage.txt --utilization $(UTILIZATION) --side $(CORE_SIDE) \
	    --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
	@$(call settings_part,Floorplan,floorplan)
	@$(call settings_part,Macros,macros)
	@$(call settings_part,Power grid,pdn)
	$(call stage,floorplan,$(STAMPS)/synth.sha flow/1_floorplan.tcl flow/scan_swap.tcl $(LAYOUT_DIR)/settings_floorplan.tcl,\
	    $(LAYOUT_DIR)/1_floorplan.odb,$(LAYOUT_ENV) $(PNR) flow/1_floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1)
	$(call stage,macros,$(STAMPS)/floorplan.sha flow/2_macros.tcl $(LAYOUT_DIR)/settings_macros.tcl,\
	    $(LAYOUT_DIR)/2_macros.odb,$(LAYOUT_ENV) $(PNR) flow/2_macros.tcl > $(LAYOUT_DIR)/2_macros.log 2>&1)
	$(call stage,pdn,$(STAMPS)/macros.sha flow/3_pdn.tcl $(LAYOUT_DIR)/settings_pdn.tcl,\
	    $(LAYOUT_DIR)/3_pdn.odb,$(LAYOUT_ENV) $(PNR) flow/3_pdn.tcl > $(LAYOUT_DIR)/3_pdn.log 2>&1)

place: floorplan
	@$(call settings_part,Placement,place)
	$(call stage,place,$(STAMPS)/pdn.sha flow/4_place.tcl $(LAYOUT_DIR)/settings_place.tcl $(SDC_READ),\
	    $(LAYOUT_DIR)/4_place.odb,$(LAYOUT_ENV) $(PNR) flow/4_place.tcl > $(LAYOUT_DIR)/4_place.log 2>&1 && grep "^place:" $(LAYOUT_DIR)/4_place.log)
	$(call stage,picture_place,$(STAMPS)/place.sha flow/picture.tcl,$(LAYOUT_DIR)/4_place.png,\
	    $(MAKE) --no-print-directory picture PICTURE_STAGE=4_place)

# Draw a stage's DEF with OpenROAD, which can read the DEF but not the database
PICTURE_STAGE ?= 4_place
picture:
	PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(LAYOUT_DIR)/$(PICTURE_STAGE).png $(LAYOUT_ENV) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

check-floorplan: place
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/4_place.def flow/settings.tcl --utilization $(UTILIZATION) --self-test

# Hold the constraints of every mode to the specification's limits on the stitched placement
early: scan
	signoff run signoff/vtl_chip.toml --early $(LAYOUT_DIR)/5_scan.def --out $(LAYOUT_DIR)/signoff_early -j $(THREADS)

clean-layout:
	rm -rf $(LAYOUT_DIR)

# Stages from scan stitching on, and the equivalence checks
-include flow/backend.mk
-include flow/pinout.mk
-include tools/equiv.mk
-include tests/scan/scan.mk
-include tests/bist_fault/bist_fault.mk
-include tests/lanes/lanes.mk
-include tests/covloop/covloop.mk
-include tests/fourstate/fourstate.mk
-include flow/views.mk
-include flow/antenna.mk
-include tests/recip_exhaustive/recip_exhaustive.mk
-include tests/epoch_wrap/epoch_wrap.mk
-include tests/half_drop/half_drop.mk
-include tests/bist_gate/bist_gate.mk
-include tests/host_gate/host_gate.mk
-include tests/host_reset/host_reset.mk
-include tests/bist_bg_proof/bist_bg_proof.mk
-include flow/release.mk

# Rebuild the chip, then run its sign-off and the project's own checks
.PHONY: signoff
signoff: gds views
	LAYOUT_DIR=$(LAYOUT_DIR) bash scripts/signoff_all.sh

# Checks that CI runs on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh
