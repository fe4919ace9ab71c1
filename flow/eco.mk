# ECO 1: SATURATED PEAK
# The frozen sources stay as they are. The patch applies to a copy in build/eco1/src, whose RTL is
# synthesized on its own; the ECO stage then brings the changed cones into release 1.3's routed database.
ECO_NAME      = eco1
ECO_DIR       = build/$(ECO_NAME)
ECO_SRC       = $(ECO_DIR)/src
ECO_PATCH     = eco/saturated.patch
ECO_FIX       = eco/saturated_fix.json
ECO_DESIGN    = eco/design.json
ECO_WORK      = $(CURDIR)/$(ECO_DIR)/flow
ECO_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_WORK)
ECO_SYNTH     = $(ECO_DIR)/flow/results/ihp-sg13g2/srr_rx/base
ECO_RESULTS   = $(ECO_DIR)/flow/results/ihp-sg13g2/srr_rx/$(ECO_NAME)
ECO_LOGS      = $(ECO_DIR)/flow/logs/ihp-sg13g2/srr_rx/$(ECO_NAME)
ECO_PLAN      = $(ECO_DIR)/plan
ECO_SIGNOFF   = signoff/srr_rx_eco1.toml
ECO_SIGNOFF_OUT = build/signoff/srr_rx-eco1
ECO_REPORTS   = REPORT_DB=$(ECO_RESULTS)/6_final.odb REPORT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
  REPORT_OUT=build/reports_eco1 FILL_ESTIMATE_GDS=$(ECO_RESULTS)/6_final.gds FILL_ESTIMATE_DEF=$(ECO_RESULTS)/6_final.def

# Python's byte-code caches are left out, so that running the model's tests does not make a new copy.
ECO_COPY_SOURCES := design.json $(sort $(shell find rtl model tb doc -type f -not -path '*/__pycache__/*')) tests/gen_cases.py \
  $(sort $(shell find tests/cases -type f))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(eval $(call flow_stamp,eco1_copy,$(ECO_PATCH) $(ECO_COPY_SOURCES)))
$(eval $(call flow_stamp,eco1_stage,flow/config.mk flow/eco_plan.py flow/eco.tcl flow/fastroute.tcl $(ECO_FIX) eco/saturated_fix.sv))

# The copy's RTL by content, so that a new copy with the same RTL does not synthesize again
$(eval $(call flow_stamp,eco1_rtl,$(ECO_RTL_FILES)))
$(FLOW_STAMPS)/eco1_rtl.sha256: $(ECO_SRC)/.patched

.PHONY: eco-copy eco-model eco-synth eco-plan eco eco-gds eco-bench eco-signoff

# PATCHED COPY
# The patched generator writes every case again, so a case whose expected outcome the patch changes is
# rewritten in the copy.
eco-copy: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(FLOW_STAMPS)/eco1_copy.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl model tb doc $(ECO_SRC)/
	cp -r tests/gen_cases.py tests/cases $(ECO_SRC)/tests/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(ECO_SRC)/tests/gen_cases.py --out $(ECO_SRC)/tests/cases
	touch $@

eco-model: $(ECO_SRC)/.patched
	python3 -m unittest discover -s $(ECO_SRC)/model -p 'test_*.py'

eco-bench: $(ECO_SRC)/.patched
	signoff run $(ECO_SIGNOFF) -j $(JOBS) --only lock,design,bench --out build/signoff/eco1_bench

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_SYNTH)/1_2_yosys.v

$(ECO_SYNTH)/1_2_yosys.v: $(FLOW_STAMPS)/eco1_rtl.sha256 $(FLOW_STAMPS)/synth.sha256
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))" $(ECO_ORFS) clean_synth synth

# PLAN
# The registers whose next state changes, by comparing the frozen and the patched RTL, their fan-in cones
# from the patched netlist, the old logic that the stage will remove from release 1.3's netlist, and the
# targets that follow (build/eco1/plan/eco_plan.txt).
eco-plan: $(ECO_PLAN)/eco_cone.tcl

$(ECO_PLAN)/eco_cone.tcl: $(ECO_SYNTH)/1_2_yosys.v $(FLOW_RESULTS)/6_final.v $(FLOW_STAMPS)/eco1_stage.sha256
	python3 flow/eco_plan.py --old-root . --new-root $(ECO_SRC) --design design.json --netlist $< \
	  --start-netlist $(FLOW_RESULTS)/6_final.v --fix $(ECO_FIX) --out $(ECO_PLAN)

# ECO STAGE
# Release 1.3's final database and constraints are the start. The stage writes the database that the
# flow's final report and GDS merge take, as a variant of their own.
eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_PLAN)/eco_cone.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	ECO_START_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_SDC=$(abspath $(FLOW_RESULTS))/6_final.sdc \
	  ECO_CONE=$(CURDIR)/$(ECO_PLAN)/eco_cone.tcl ECO_REPORT=$(CURDIR)/$(ECO_DIR)/eco.rpt \
	  ECO_DRC_REPORT=$(CURDIR)/$(ECO_DIR)/eco_drc.rpt ECO_OUT_ODB=$(CURDIR)/$@.part \
	  $(ECO_ORFS) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	mv $@.part $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_final.sdc do-6_report

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_merged.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_NAME) do-gds
	rm -f $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: FILL_LOG = $(ECO_LOGS)/6_2_fill.log
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_merged.gds $(FLOW_STAMPS)/fill.sha256
	$(call fill_gds,$<,$@)

# SIGN-OFF OF THE ECO
# The whole run, recorded, then the project's own scripts on the ECO's database.
eco-signoff: $(ECO_RESULTS)/6_final.gds
	status=0; \
	signoff run $(ECO_SIGNOFF) -j $(JOBS) --record --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_RECORD=build/flow/scan_chains.txt \
	  CHECKS_OUT=build/checks_eco1 || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(ECO_RESULTS)/6_final.v CHECKS_OUT=build/checks_eco1 || status=1; \
	$(MAKE) --no-print-directory check-gating GATING_NETLIST=$(ECO_SYNTH)/1_2_yosys.v || status=1; \
	$(MAKE) --no-print-directory check-gating-final GATING_FINAL_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory check-enable-report ENABLE_DB=$(ECO_RESULTS)/6_final.odb \
	  ENABLE_SPEF_SLOW=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  ENABLE_SPEF_FAST=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  ENABLE_REPORT=build/reports/enable_broadcast_eco1.rpt || status=1; \
	$(MAKE) --no-print-directory paths-report sram-report ports-report fill-estimate $(ECO_REPORTS) || status=1; \
	exit $$status

# RELEASE 1.3'S VIEWS AND THE COMPARISON
# Release 1.3's views from its database and sign-off run, then every difference between them and the ECO's
# views in build/handoff (make handoff).
.PHONY: handoff-1.3 views-diff

handoff-1.3:
	$(MAKE) --no-print-directory handoff HANDOFF_RUN=$(if $(HANDOFF_RUN),$(HANDOFF_RUN),release-1.3-rebuilt) \
	  HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_GDS=$(FLOW_RESULTS)/6_final.gds HANDOFF_NETLIST=$(FLOW_RESULTS)/6_final.v \
	  HANDOFF_SPEF_DIR=build/signoff/srr_rx/parasitics HANDOFF_SIGNOFF=build/signoff/srr_rx/report.json \
	  HANDOFF_ENABLE_REPORT=build/reports/enable_broadcast_final.rpt HANDOFF_OUT=build/handoff_1.3 \
	  HANDOFF_DESIGN=design.json HANDOFF_MODEL=model/srr_model.py

views-diff:
	python3 scripts/views_diff.py build/handoff_1.3/views build/handoff/views --out build/handoff/views_diff.txt
	cat build/handoff/views_diff.txt

# ECO PICTURE
# The fix's cells and nets over the ECO's database, full size in the build folder and at 640 pixels for the
# documents. FIGURE_ECO_RUN names the run whose database it is.
FIGURE_ECO_RUN ?= eco-7
.PHONY: figure-eco

figure-eco: $(ECO_RESULTS)/6_final.odb flow/eco_picture.tcl
	@mkdir -p build/figures
	FIGURE_DB=$< FIGURE_RUN=$(FIGURE_ECO_RUN) FIGURE_DRAW=build/figures/eco.mvg \
	  openroad -no_init -no_splash -threads 4 -exit flow/eco_picture.tcl
	convert mvg:build/figures/eco.mvg build/figures/eco.png
	convert build/figures/eco.png -resize 640x +dither -colors 64 PNG8:doc/figures/eco.png
