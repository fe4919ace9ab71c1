FLOW_CONFIG   ?= $(CURDIR)/flow/config.mk
FLOW_BUILD    ?= $(CURDIR)/build/flow
FLOW_SIGNOFF  ?= signoff/srr_rx.toml
FLOW_RESULTS   = $(FLOW_BUILD)/results/ihp-sg13g2/srr_rx/base
FLOW_LOGS      = $(FLOW_BUILD)/logs/ihp-sg13g2/srr_rx/base
FLOW_STAMPS    = $(FLOW_BUILD)/stamps
FLOW_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD)

FLOW_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SYNTH_INPUTS = $(FLOW_RTL_FILES) flow/config.mk flow/srr_rx.sdc flow/synth_keep.tcl
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl flow/macros.tcl \
  flow/floorplan.tcl flow/pins.tcl flow/srr_rx.pins flow/pdn.tcl
FLOW_PLACE_INPUTS = flow/config.mk flow/clock_domain.tcl flow/place_guide.tcl flow/place_release.tcl flow/place.tcl
FLOW_CTS_INPUTS = flow/config.mk flow/srr_rx.sdc flow/clock_domain.tcl flow/scan_stitch.tcl flow/cts.tcl flow/post_cts.tcl
FLOW_ROUTE_INPUTS = flow/config.mk flow/route.tcl flow/decap.tcl

.PHONY: synth floorplan place flow-report flow-ci check-floorplan check-floorplan-bad flow-force
.PHONY: cts route final gds route-report power-sources figure

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns after a real edit and
# not after a touch or a fresh checkout.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha256: flow-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS)))
$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS)))
$(eval $(call flow_stamp,place,$(FLOW_PLACE_INPUTS)))
$(eval $(call flow_stamp,cts,$(FLOW_CTS_INPUTS)))
$(eval $(call flow_stamp,route,$(FLOW_ROUTE_INPUTS)))
include flow/fill.mk

# SYNTHESIS
# Each lane group must keep its own template broadcast register.
synth: $(FLOW_BUILD)/synth.odb

$(FLOW_BUILD)/synth.odb: $(FLOW_STAMPS)/synth.sha256
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	@groups=$$(grep -o 'g_group\[[0-9]*\][^ ]*tmpl_q' $(FLOW_RESULTS)/1_2_yosys.v | cut -d']' -f1 | sort -u | wc -l); \
	  lanes=$$(sed -n 's/.*localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/srr_pkg.sv); \
	  echo "lane groups with their own tmpl_q: $$groups of $$((lanes / 4))"; test $$groups -eq $$((lanes / 4))
	cp $(FLOW_RESULTS)/1_synth.odb $@

# FLOORPLAN
floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_STAMPS)/floorplan.sha256
	$(FLOW_ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# PLACEMENT
place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_STAMPS)/place.sha256
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/global_place.odb
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@
	$(FLOW_ORFS) elapsed

# CLOCK TREE
# The scan chains are stitched ahead of the tree, which also writes their record for the shift simulation.
cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_STAMPS)/cts.sha256
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	cp $(FLOW_RESULTS)/4_cts.odb $@

# ROUTING
# Global route with repair and antenna diodes, decap cells, detailed route, then fill cells.
route: $(FLOW_BUILD)/route.odb

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb $(FLOW_STAMPS)/route.sha256
	$(FLOW_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# FINAL DATABASE AND GDS
# 6_final.odb, .def, .v and .spef come from the final report, the GDS from KLayout's merge.
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_BUILD)/route.odb
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_ORFS) elapsed

# KLayout's merge, then the block's own density fill into 6_final.gds, which sign-off reads. The merge also
# leaves a copy as 6_final.gds, which is removed so that only the filled GDS carries that name.
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_1_merged.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ORFS) do-gds
	rm -f $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_STAMPS)/fill.sha256
	$(call fill_gds,$<,$@)

# ROUTED TIMING AND PICTURE
# Both modes on the extracted parasitics, and a small picture of the routed block.
route-report: $(FLOW_BUILD)/route.png

$(FLOW_BUILD)/route.png: $(FLOW_RESULTS)/6_final.odb flow/report_timing.tcl flow/route_picture.tcl flow/srr_rx.sdc
	for mode in func shift; do \
	  SRR_REPORT_MODE=$$mode SRR_STAGE_ODB=$< SRR_STAGE_SPEF="$(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.spef" \
	    SRR_REPORT=$(FLOW_BUILD)/route_timing_$$mode.rpt \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_route_$$mode; \
	done
	cat $(FLOW_BUILD)/route_timing_func.rpt $(FLOW_BUILD)/route_timing_shift.rpt
	SRR_ROUTED_ODB=$< SRR_PICTURE=$@ \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_picture.tcl RUN_LOG_NAME_STEM=route_picture

# PLACED TIMING AND PICTURE
flow-report: $(FLOW_BUILD)/place_timing.rpt

$(FLOW_BUILD)/place_timing.rpt: $(FLOW_BUILD)/place.odb flow/report_place.tcl flow/picture.tcl flow/srr_rx.sdc
	SRR_PLACED_ODB=$< SRR_REPORT=$@ SRR_PICTURE=$(FLOW_BUILD)/place.png \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	cat $@

# STAGE POWER ESTIMATE
# A stage's database at the typical corner with placement parasitics, on the workload's activity from a
# sign-off run (its activity/activity.tcl). Cells added since that run take their activity from upstream.
POWER_STAGE    ?= 4_cts
POWER_ACTIVITY ?= build/signoff/srr_rx/activity/activity.tcl
POWER_REPORT   ?= $(FLOW_BUILD)/power_$(POWER_STAGE).rpt

.PHONY: power-estimate
power-estimate:
	POWER_DB=$(FLOW_RESULTS)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(POWER_REPORT) \
	  POWER_SDC=flow/srr_rx.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -no_init -no_splash -threads 4 -exit flow/report_power.tcl > $(POWER_REPORT:.rpt=.log) 2>&1 \
	  || { tail -20 $(POWER_REPORT:.rpt=.log); exit 1; }
	cat $(POWER_REPORT)

# FLOORPLAN TARGETS
FLOW_CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/place.odb
	FLOORPLAN_DB=$< FLOW_CONFIG=flow/config.mk PIN_ORDER=flow/srr_rx.pins $(FLOW_CHECK_FLOORPLAN)

# The bad case must fail the check, so this target passes only when it does.
check-floorplan-bad:
	! FLOORPLAN_DB=tests/cases/floorplan_bad/srr_rx.def FLOW_CONFIG=tests/cases/floorplan_bad/config.mk \
	  PIN_ORDER=tests/cases/floorplan_bad/srr_rx.pins $(FLOW_CHECK_FLOORPLAN)

# CI
# Synthesis through placement, the flow's own checks in both modes, the floorplan targets and sign-off's
# early run. A name in the constraints that matches nothing shows as an STA warning in the check's log.
flow-ci: $(FLOW_BUILD)/place.odb
	for mode in func shift; do \
	  SRR_CHECK_MODE=$$mode SRR_PLACED_ODB=$< SRR_CHECK_LOG=$(FLOW_BUILD)/unconstrained_$$mode.txt \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode; \
	  if grep -E 'STA-[0-9]+\].* not found' $(FLOW_LOGS)/ci_checks_$$mode.log; then exit 1; fi; \
	  grep -q '^flow checks passed' $(FLOW_LOGS)/ci_checks_$$mode.log || exit 1; \
	done
	FLOORPLAN_DB=$< FLOW_CONFIG=flow/config.mk PIN_ORDER=flow/srr_rx.pins $(FLOW_CHECK_FLOORPLAN)
	signoff run $(FLOW_SIGNOFF) --early $< --out $(FLOW_BUILD)/early

# TIMING AND SRAM PIN REPORTS
include flow/reports.mk

# PICTURE BY UNIT
include flow/figures.mk

# IR-DROP FEED POINTS
# Rewrites signoff/srr_rx.power.toml from the routed database; commit the result with the floorplan.
power-sources: $(FLOW_RESULTS)/6_final.odb scripts/power_sources.tcl
	POWER_DB=$< POWER_OUT=signoff/srr_rx.power.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl

# README PICTURE
# The routed picture at 640 pixels and 64 colours, to keep the repository small.
figure: $(FLOW_BUILD)/route.png
	convert $< -resize 640x -colors 64 PNG8:doc/figures/routed.png
