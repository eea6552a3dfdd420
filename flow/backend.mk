# Lherzolite-VTL layout stages after placement

# Included by the Makefile, whose stage macro, LAYOUT_DIR, LAYOUT_ENV, STAMPS and PNR it uses.

SDC_MODES := constraints/vtl_chip_func.sdc constraints/vtl_chip_mission.sdc \
	constraints/vtl_chip_mbist.sdc constraints/vtl_chip_shift.sdc
BACKEND_SETTINGS := $(LAYOUT_DIR)/settings_floorplan.tcl $(LAYOUT_DIR)/settings_place.tcl
FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_GDS := $(LAYOUT_DIR)/$(TOP).gds
CHECKLIST_DIR := $(LAYOUT_DIR)/checklist

.PHONY: scan resets cts spares route eco gds band-picture checklist checklist-self-test

scan: place
	$(call stage,scan,$(STAMPS)/place.sha flow/5_scan.tcl $(BACKEND_SETTINGS) $(SDC_MODES),\
	    $(LAYOUT_DIR)/5_scan.odb,$(LAYOUT_ENV) $(PNR) flow/5_scan.tcl > $(LAYOUT_DIR)/5_scan.log 2>&1 && grep "^scan:" $(LAYOUT_DIR)/5_scan.log)

# Reset nets as planned buffer trees, kept from the repairs of later stages
resets: scan
	$(call stage,resets,$(STAMPS)/scan.sha flow/5_reset.tcl flow/reset_report.tcl $(BACKEND_SETTINGS) $(SDC_MODES),\
	    $(LAYOUT_DIR)/5_reset.odb,$(LAYOUT_ENV) $(PNR) flow/5_reset.tcl > $(LAYOUT_DIR)/5_reset.log 2>&1 && grep "^reset:" $(LAYOUT_DIR)/5_reset.log)

cts: resets
	$(call stage,cts,$(STAMPS)/resets.sha flow/6_cts.tcl flow/clock_balance.tcl flow/reset_report.tcl $(BACKEND_SETTINGS) $(SDC_MODES),\
	    $(LAYOUT_DIR)/6_cts.odb,$(LAYOUT_ENV) $(PNR) flow/6_cts.tcl > $(LAYOUT_DIR)/6_cts.log 2>&1 && grep "^cts:\|^reset:\|^worst\|^tns" $(LAYOUT_DIR)/6_cts.log)
	$(call stage,picture_cts,$(STAMPS)/cts.sha flow/picture.tcl,$(LAYOUT_DIR)/6_cts.png,\
	    $(MAKE) --no-print-directory picture PICTURE_STAGE=6_cts)

spares: cts
	$(call stage,spares,$(STAMPS)/cts.sha flow/7_spares.tcl $(BACKEND_SETTINGS),\
	    $(LAYOUT_DIR)/7_spares.odb,$(LAYOUT_ENV) $(PNR) flow/7_spares.tcl > $(LAYOUT_DIR)/7_spares.log 2>&1 && grep "^spares:" $(LAYOUT_DIR)/7_spares.log)

route: spares
	$(call stage,route,$(STAMPS)/spares.sha flow/8_route.tcl flow/clock_balance.tcl flow/decap_fill.tcl $(ROUTE_FINISH_HOOK) $(BACKEND_SETTINGS) $(SDC_MODES),\
	    $(LAYOUT_DIR)/8_route.odb,$(LAYOUT_ENV) $(PNR) flow/8_route.tcl > $(LAYOUT_DIR)/8_route.log 2>&1 && grep "^route:\|^decap:\|^worst\|^tns" $(LAYOUT_DIR)/8_route.log)

# The ECO's database is the final layout, under the name that sign-off reads
eco: route
	$(call stage,eco,$(STAMPS)/route.sha flow/9_eco.tcl flow/clock_balance.tcl flow/decap_fill.tcl flow/reset_report.tcl $(ROUTE_FINISH_HOOK) $(BACKEND_SETTINGS) $(SDC_MODES),\
	    $(FINAL_DEF),$(LAYOUT_ENV) $(PNR) flow/9_eco.tcl > $(LAYOUT_DIR)/9_eco.log 2>&1 && grep "^eco:\|^reset:\|^decap:\|^worst\|^tns" $(LAYOUT_DIR)/9_eco.log \
	    && cp $(LAYOUT_DIR)/9_eco.def $(FINAL_DEF) && cp $(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/6_final.odb)
	$(MAKE) --no-print-directory picture PICTURE_STAGE=9_eco

# Draw the placed strip block with the covariance path's registers marked
# Marking needs OpenROAD's GUI, here offscreen, which writes an image only to a full path.
band-picture: place
	rm -f runs/vtl_chip_cov_band.png
	PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(abspath runs/vtl_chip_cov_band.png) PICTURE_HIGHLIGHT='u_core.u_cov_path.*' \
	    $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(LAYOUT_DIR)/band_picture.log 2>&1
	@grep "^picture:" $(LAYOUT_DIR)/band_picture.log
	@test -s runs/vtl_chip_cov_band.png

gds: eco
	$(call stage,gds,$(STAMPS)/eco.sha scripts/gds_merge.py scripts/fill.py,$(FINAL_GDS),\
	    python3 scripts/gds_merge.py $(FINAL_DEF) $(FINAL_GDS) --top $(TOP) --work $(LAYOUT_DIR)/gds_work > $(LAYOUT_DIR)/gds.log 2>&1 && cat $(LAYOUT_DIR)/gds.log)

# Measure the checklist figures on the final DEF and GDS, and match the GDS's instances to the DEF's;
# every script runs, and any miss fails
checklist: gds
	@mkdir -p $(CHECKLIST_DIR)
	@status=0; \
	python3 scripts/check_decap.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_spares.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_chains.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_seal_ring.py $(FINAL_GDS) --top $(TOP) || status=1; \
	python3 scripts/check_gds_instances.py $(FINAL_DEF) $(FINAL_GDS) --top $(TOP) || status=1; \
	python3 scripts/check_clocks.py $(FINAL_DEF) --jobs $(THREADS) --log-dir $(CHECKLIST_DIR)/clocks || status=1; \
	exit $$status

# See each checklist script fail on a bad input; the GDS instance check alters copies of the final layout
checklist-self-test:
	@status=0; \
	for run in "check_decap.py tests/cases/decap_open_gap.def" "check_spares.py tests/cases/spares_far.def" \
	    "check_chains.py tests/cases/chains_unbalanced.def"; do \
	    python3 scripts/$$run; code=$$?; \
	    if [ $$code -eq 1 ]; then echo "self-test: $$run failed on its bad input, as it must"; \
	    else echo "self-test: $$run ended with $$code on its bad input, not with the miss of 1"; status=1; fi; \
	done; \
	python3 scripts/check_seal_ring.py --self-test || status=1; \
	python3 scripts/check_gds_instances.py $(FINAL_DEF) $(FINAL_GDS) --top $(TOP) --self-test \
	    --work $(CHECKLIST_DIR)/gds_instances || status=1; \
	python3 scripts/check_clocks.py --self-test --log-dir $(CHECKLIST_DIR)/self_test || status=1; \
	exit $$status
