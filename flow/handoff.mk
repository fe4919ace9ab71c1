# HAND-OFF VIEWS
# The views come from the signed-off database and land in HANDOFF_OUT/views with their manifest. Logs, the
# checks' results and the sessions' own files go beside them. HANDOFF_RUN names the run in the manifest.
HANDOFF_RUN           ?=
HANDOFF_DB            ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS           ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST       ?= $(FLOW_RESULTS)/6_final.v
HANDOFF_SPEF_DIR      ?= build/signoff/srr_rx/parasitics
HANDOFF_SIGNOFF       ?= build/signoff/srr_rx/report.json
HANDOFF_ENABLE_REPORT ?= build/reports/enable_broadcast_final.rpt
HANDOFF_OUT           ?= build/handoff
HANDOFF_DESIGN        ?= design.json
HANDOFF_MODEL         ?= model/srr_model.py

HANDOFF_VIEWS  = $(HANDOFF_OUT)/views
HANDOFF_LOGS   = $(HANDOFF_OUT)/logs
HANDOFF_WORK   = $(HANDOFF_OUT)/work
HANDOFF_CHECKS = $(HANDOFF_OUT)/checks

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBERTY = func_slow_1p08V_125C func_typ_1p20V_25C func_fast_1p32V_m40C \
  shift_slow_1p08V_125C shift_fast_1p32V_m40C

HANDOFF_KIT_CDL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x32_c2_bm_bist.cdl
HANDOFF_KIT_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# One openroad session a view, each on one thread, so make -j4 keeps to four threads.
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

HANDOFF_FILES = srr_rx.gds srr_rx.lef srr_rx.v srr_rx.cdl srr_rx_func.sdc srr_rx_shift.sdc \
  srr_rx_input_transitions.tsv $(foreach view,$(HANDOFF_LIBERTY),srr_rx_$(view).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),srr_rx_$(corner).spef) srr_rx.pins srr_rx_enable_broadcast.rpt \
  srr_model.py srr_rx.power.toml

.PHONY: handoff handoff-views handoff-checks handoff-check-timing handoff-check-lef handoff-check-netlist
.PHONY: handoff-check-liberty handoff-bad handoff-check-timing-bad handoff-check-lef-bad
.PHONY: handoff-check-lef-obstruction-bad handoff-check-lef-clock-bad handoff-check-netlist-bad
.PHONY: handoff-check-liberty-transition-bad handoff-check-liberty-capacitance-bad

handoff: $(HANDOFF_VIEWS)/srr_rx_manifest.txt

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error HANDOFF_RUN must name the run for the manifest, for example make handoff HANDOFF_RUN=release-1.0)
endif
endif

handoff-views: $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_FILES))

handoff-checks: handoff-check-lef handoff-check-netlist handoff-check-timing handoff-check-liberty

# CONSTRAINTS
# Each mode's constraints resolved in a session with all three corners, so that the budgets' reference
# register suits every corner. The functional session also records each input's transition under the
# constraints' driving cell, which the Liberty views take in its place.
$(HANDOFF_VIEWS)/srr_rx_func.sdc $(HANDOFF_VIEWS)/srr_rx_input_transitions.tsv &: $(HANDOFF_DB) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef) flow/srr_rx.sdc scripts/views_sdc.tcl
	@mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_LOGS)
	VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF_DIR=$(HANDOFF_SPEF_DIR) VIEWS_MODE=func VIEWS_FLOW_SDC=flow/srr_rx.sdc \
	  VIEWS_SDC=$(HANDOFF_VIEWS)/srr_rx_func.sdc VIEWS_TRANSITIONS=$(HANDOFF_VIEWS)/srr_rx_input_transitions.tsv \
	  $(HANDOFF_OPENROAD) scripts/views_sdc.tcl > $(HANDOFF_LOGS)/sdc_func.log 2>&1 || { tail $(HANDOFF_LOGS)/sdc_func.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/sdc_func.log

$(HANDOFF_VIEWS)/srr_rx_shift.sdc: $(HANDOFF_DB) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef) \
    flow/srr_rx.sdc scripts/views_sdc.tcl
	@mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_LOGS)
	VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF_DIR=$(HANDOFF_SPEF_DIR) VIEWS_MODE=shift VIEWS_FLOW_SDC=flow/srr_rx.sdc \
	  VIEWS_SDC=$@ $(HANDOFF_OPENROAD) scripts/views_sdc.tcl > $(HANDOFF_LOGS)/sdc_shift.log 2>&1 \
	  || { tail $(HANDOFF_LOGS)/sdc_shift.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/sdc_shift.log

# LIBERTY, ONE SESSION A VIEW
# The slow functional session also writes the abstract LEF and the CDL.
define handoff_liberty
$(HANDOFF_VIEWS)/srr_rx_$(1)_$(2).lib: $(HANDOFF_DB) $(HANDOFF_VIEWS)/srr_rx_$(1).sdc \
    $(HANDOFF_VIEWS)/srr_rx_input_transitions.tsv $(HANDOFF_SPEF_DIR)/$(2).spef flow/handoff.tcl \
    scripts/views_liberty_checks.py scripts/views_liberty_cell.py \
    $(if $(filter func_slow_1p08V_125C,$(1)_$(2)),scripts/views_lef_obstructions.py)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_VIEWS)/srr_rx_$(1).sdc \
	  HANDOFF_TRANSITIONS=$(HANDOFF_VIEWS)/srr_rx_input_transitions.tsv HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$(2).spef \
	  HANDOFF_LIBERTY=$$@ HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SCRIPTS=scripts \
	  $(if $(filter func_slow_1p08V_125C,$(1)_$(2)),HANDOFF_LEF=$(HANDOFF_VIEWS)/srr_rx.lef HANDOFF_CDL=$(HANDOFF_VIEWS)/srr_rx.cdl) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/liberty_$(1)_$(2).log 2>&1 \
	  || { grep -v ODB-0284 $(HANDOFF_LOGS)/liberty_$(1)_$(2).log | tail; exit 1; }
	grep -A2 'input checks timed with OCV' $(HANDOFF_LOGS)/liberty_$(1)_$(2).log
	grep -e 'outputs with max_capacitance' -e 'inputs with max_transition' -e 'below its max_capacitance' \
	  -e 'USE CLOCK on' -e 'obstructions over the die' $(HANDOFF_LOGS)/liberty_$(1)_$(2).log
endef
$(foreach view,$(HANDOFF_LIBERTY),$(eval $(call handoff_liberty,$(firstword $(subst _, ,$(view))),$(patsubst func_%,%,$(patsubst shift_%,%,$(view))))))

$(HANDOFF_VIEWS)/srr_rx.lef $(HANDOFF_VIEWS)/srr_rx.cdl: $(HANDOFF_VIEWS)/srr_rx_func_slow_1p08V_125C.lib
	test -s $@

# COPIES
# The GDS, the netlist and sign-off's own SPEF files are the signed-off ones, copied as they are. Sign-off
# extracts its parasitics afresh with the kit's rules, so its SPEF is the extraction that was signed off.
$(HANDOFF_VIEWS)/srr_rx.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/srr_rx.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/srr_rx_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/srr_rx.pins: flow/srr_rx.pins
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/srr_rx_enable_broadcast.rpt: $(HANDOFF_ENABLE_REPORT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/srr_model.py: $(HANDOFF_MODEL)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS)/srr_rx.power.toml: signoff/srr_rx.power.toml
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
# Every view with its sha256, the commit and the run, the sources, the kit files that the views name, and
# each check's output with its verdict. Written after the checks, so on every run, which also suits the
# run's name and the tree's state, since they are not files. When HANDOFF_SIGNOFF names sign-off's report,
# the database must be the one that it judged, or the SPEF may not belong to it.
HANDOFF_CHECK_OUTPUTS = lef=$(HANDOFF_CHECKS)/lef.txt netlist=$(HANDOFF_CHECKS)/netlist.txt \
  timing=$(HANDOFF_CHECKS)/timing.txt liberty_limits=$(HANDOFF_CHECKS)/liberty_limits.txt

$(HANDOFF_VIEWS)/srr_rx_manifest.txt: $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_FILES)) scripts/views_manifest.py \
    handoff-checks
	python3 scripts/views_manifest.py --views $(HANDOFF_VIEWS) --run "$(HANDOFF_RUN)" --output $@ \
	  --signoff-report "$(HANDOFF_SIGNOFF)" --check $(HANDOFF_CHECK_OUTPUTS) \
	  --source database=$(HANDOFF_DB) gds=$(HANDOFF_GDS) netlist=$(HANDOFF_NETLIST) \
	  $(foreach corner,$(HANDOFF_CORNERS),spef_$(corner)=$(HANDOFF_SPEF_DIR)/$(corner).spef) \
	  enable_report=$(HANDOFF_ENABLE_REPORT) \
	  --kit $(HANDOFF_KIT_CDL) $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib)

# LIBERTY AGAINST FLAT TIMING
# Flat timing reads the routed database with sign-off's SPEF and the committed constraints, one corner a
# session. The model side puts each Liberty view under a top with the same budgets, drivers and derates.
HANDOFF_TOLERANCE_PS = 20
HANDOFF_TOLERANCE_REASON = under half the 50 ps hold uncertainty, so a model error within it leaves most \
  of that margin to the SoC

define handoff_timing
$(HANDOFF_CHECKS)/flat_$(1)_$(2).tsv: $(HANDOFF_DB) $(HANDOFF_SPEF_DIR)/$(2).spef flow/srr_rx.sdc \
    scripts/views_port_timing.tcl
	@mkdir -p $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	VIEWS_SIDE=flat VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DB=$(HANDOFF_DB) VIEWS_SPEF=$(HANDOFF_SPEF_DIR)/$(2).spef \
	  VIEWS_FLOW_SDC=flow/srr_rx.sdc VIEWS_RESULT=$$@ $(HANDOFF_OPENROAD) scripts/views_port_timing.tcl \
	  > $(HANDOFF_LOGS)/flat_$(1)_$(2).log 2>&1 || { tail $(HANDOFF_LOGS)/flat_$(1)_$(2).log; rm -f $$@; exit 1; }

$(HANDOFF_CHECKS)/model_$(1)_$(2).tsv: $(HANDOFF_VIEWS)/srr_rx_$(1)_$(2).lib $(HANDOFF_CHECKS)/flat_$(1)_$(2).tsv \
    scripts/views_port_timing.tcl
	VIEWS_SIDE=model VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBERTY=$$< VIEWS_FLAT_RESULT=$(HANDOFF_CHECKS)/flat_$(1)_$(2).tsv \
	  VIEWS_RESULT=$$@ sta -no_init -no_splash -exit scripts/views_port_timing.tcl \
	  > $(HANDOFF_LOGS)/model_$(1)_$(2).log 2>&1 || { tail $(HANDOFF_LOGS)/model_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach view,$(HANDOFF_LIBERTY),$(eval $(call handoff_timing,$(firstword $(subst _, ,$(view))),$(patsubst func_%,%,$(patsubst shift_%,%,$(view))))))

handoff-check-timing: $(foreach view,$(HANDOFF_LIBERTY),$(HANDOFF_CHECKS)/model_$(view).tsv)
	python3 scripts/views_compare.py --checks $(HANDOFF_CHECKS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --reason "$(HANDOFF_TOLERANCE_REASON)" $(HANDOFF_LIBERTY) > $(HANDOFF_CHECKS)/timing.txt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/timing.txt; exit $$status

# LEF AGAINST GDS, PIN ORDER AND CLOCKS
# South pins on Metal4 and west pins on Metal3, as flow/pins.tcl places them. The clock pins are those
# of the views' own constraints.
HANDOFF_SDC_VIEWS = $(HANDOFF_VIEWS)/srr_rx_func.sdc $(HANDOFF_VIEWS)/srr_rx_shift.sdc
HANDOFF_CHECK_LEF = $(PYTHON_EXE) scripts/views_lef.py --gds $(HANDOFF_VIEWS)/srr_rx.gds \
  --pins $(HANDOFF_VIEWS)/srr_rx.pins --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --edge-layer S=Metal4 W=Metal3 \
  --sdc $(HANDOFF_SDC_VIEWS)

handoff-check-lef: $(HANDOFF_VIEWS)/srr_rx.lef $(HANDOFF_VIEWS)/srr_rx.gds $(HANDOFF_VIEWS)/srr_rx.pins $(HANDOFF_SDC_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_CHECK_LEF) --lef $< > $(HANDOFF_CHECKS)/lef.txt; status=$$?; cat $(HANDOFF_CHECKS)/lef.txt; exit $$status

# LIBERTY PIN LIMITS
HANDOFF_LIBERTY_FILES = $(foreach view,$(HANDOFF_LIBERTY),$(HANDOFF_VIEWS)/srr_rx_$(view).lib)

handoff-check-liberty: $(HANDOFF_LIBERTY_FILES) scripts/views_liberty_limits.py
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/views_liberty_limits.py $(HANDOFF_LIBERTY_FILES) > $(HANDOFF_CHECKS)/liberty_limits.txt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/liberty_limits.txt; exit $$status

# NETLIST AGAINST THE RTL AND THE CDL
HANDOFF_CHECK_NETLIST = python3 scripts/views_netlist.py --design $(HANDOFF_DESIGN) --cdl $(HANDOFF_VIEWS)/srr_rx.cdl \
  --kit-cdl $(HANDOFF_KIT_CDL) \
  --liberty $(HANDOFF_KIT_LIBERTY) --sdc $(HANDOFF_VIEWS)/srr_rx_func.sdc $(HANDOFF_VIEWS)/srr_rx_shift.sdc

handoff-check-netlist: $(HANDOFF_VIEWS)/srr_rx.v $(HANDOFF_VIEWS)/srr_rx.cdl $(HANDOFF_VIEWS)/srr_rx_func.sdc \
    $(HANDOFF_VIEWS)/srr_rx_shift.sdc
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_CHECK_NETLIST) --netlist $< --work $(HANDOFF_WORK)/netlist > $(HANDOFF_CHECKS)/netlist.txt; \
	  status=$$?; cat $(HANDOFF_CHECKS)/netlist.txt; exit $$status

# BAD INPUTS
# A -bad target passes only when its check exits with 1 and prints the expected failure.
define handoff_expect_failure
@mkdir -p $(HANDOFF_CHECKS)/bad
@$(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 1 && grep -q '$(3)' $(2)
endef

handoff-bad: handoff-check-timing-bad handoff-check-lef-bad handoff-check-lef-obstruction-bad \
  handoff-check-lef-clock-bad handoff-check-liberty-transition-bad handoff-check-liberty-capacitance-bad \
  handoff-check-netlist-bad

# A slow functional view written with the clock ports' driving cell, so that every arc carries its delay.
# The expected failure is on ks_ready, whose view matches flat timing within 1 ps when written correctly.
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad

$(HANDOFF_BAD)/model_func_slow_1p08V_125C.tsv: $(HANDOFF_VIEWS)/srr_rx_func.sdc $(HANDOFF_VIEWS)/srr_rx_input_transitions.tsv \
    $(HANDOFF_CHECKS)/flat_func_slow_1p08V_125C.tsv tests/cases/views_clock_driver/clock_driver.sdc flow/handoff.tcl \
    scripts/views_liberty_checks.py scripts/views_liberty_cell.py
	@mkdir -p $(HANDOFF_BAD)/work
	HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODE=func HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=$(HANDOFF_VIEWS)/srr_rx_func.sdc \
	  HANDOFF_EXTRA_SDC=tests/cases/views_clock_driver/clock_driver.sdc \
	  HANDOFF_TRANSITIONS=$(HANDOFF_VIEWS)/srr_rx_input_transitions.tsv \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/slow_1p08V_125C.spef HANDOFF_LIBERTY=$(HANDOFF_BAD)/srr_rx_func_slow_1p08V_125C.lib \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work HANDOFF_SCRIPTS=scripts \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_BAD)/liberty.log 2>&1 || { tail $(HANDOFF_BAD)/liberty.log; exit 1; }
	cp $(HANDOFF_CHECKS)/flat_func_slow_1p08V_125C.tsv $(HANDOFF_BAD)/
	VIEWS_SIDE=model VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C VIEWS_LIBERTY=$(HANDOFF_BAD)/srr_rx_func_slow_1p08V_125C.lib \
	  VIEWS_FLAT_RESULT=$(HANDOFF_BAD)/flat_func_slow_1p08V_125C.tsv VIEWS_RESULT=$@ \
	  sta -no_init -no_splash -exit scripts/views_port_timing.tcl > $(HANDOFF_BAD)/model.log 2>&1 \
	  || { tail $(HANDOFF_BAD)/model.log; rm -f $@; exit 1; }

handoff-check-timing-bad: $(HANDOFF_BAD)/model_func_slow_1p08V_125C.tsv
	$(call handoff_expect_failure,python3 scripts/views_compare.py --checks $(HANDOFF_BAD) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) func_slow_1p08V_125C,$(HANDOFF_BAD)/timing.log,^FAIL func slow_1p08V_125C ks_ready setup slack differs by)

handoff-check-lef-bad: $(HANDOFF_VIEWS)/srr_rx.lef $(HANDOFF_VIEWS)/srr_rx.gds $(HANDOFF_VIEWS)/srr_rx.pins $(HANDOFF_SDC_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/views_lef_topmetal2/lef.sed $< > $(HANDOFF_BAD)/srr_rx.lef
	$(call handoff_expect_failure,$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_BAD)/srr_rx.lef,$(HANDOFF_BAD)/lef.log,^FAIL TopMetal2: LEF geometry \[.ks_valid.\])

handoff-check-lef-obstruction-bad: $(HANDOFF_VIEWS)/srr_rx.lef $(HANDOFF_VIEWS)/srr_rx.gds $(HANDOFF_VIEWS)/srr_rx.pins \
    $(HANDOFF_SDC_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/views_lef_short_obstruction/lef.sed $< > $(HANDOFF_BAD)/srr_rx_short.lef
	$(call handoff_expect_failure,$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_BAD)/srr_rx_short.lef,$(HANDOFF_BAD)/lef_short.log,^FAIL obstructions: Metal5 uncovered)

handoff-check-lef-clock-bad: $(HANDOFF_VIEWS)/srr_rx.lef $(HANDOFF_VIEWS)/srr_rx.gds $(HANDOFF_VIEWS)/srr_rx.pins \
    $(HANDOFF_SDC_VIEWS)
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/views_lef_clock_signal/lef.sed $< > $(HANDOFF_BAD)/srr_rx_clock_signal.lef
	$(call handoff_expect_failure,$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_BAD)/srr_rx_clock_signal.lef,$(HANDOFF_BAD)/lef_clock.log,^FAIL clock pins: .*ring_clk is USE SIGNAL)

# One view each, with one pin's limit taken out
handoff-check-liberty-transition-bad: $(HANDOFF_VIEWS)/srr_rx_func_typ_1p20V_25C.lib scripts/views_liberty_limits.py
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/views_liberty_no_max_transition/liberty.sed $< > $(HANDOFF_BAD)/srr_rx_no_max_transition.lib
	$(call handoff_expect_failure,python3 scripts/views_liberty_limits.py $(HANDOFF_BAD)/srr_rx_no_max_transition.lib,$(HANDOFF_BAD)/liberty_transition.log,^FAIL srr_rx_no_max_transition.lib: input smp_data\[0\] without max_transition)

handoff-check-liberty-capacitance-bad: $(HANDOFF_VIEWS)/srr_rx_shift_fast_1p32V_m40C.lib scripts/views_liberty_limits.py
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/views_liberty_no_max_capacitance/liberty.sed $< > $(HANDOFF_BAD)/srr_rx_no_max_capacitance.lib
	$(call handoff_expect_failure,python3 scripts/views_liberty_limits.py $(HANDOFF_BAD)/srr_rx_no_max_capacitance.lib,$(HANDOFF_BAD)/liberty_capacitance.log,^FAIL srr_rx_no_max_capacitance.lib: output ring_so without max_capacitance)

handoff-check-netlist-bad: $(HANDOFF_VIEWS)/srr_rx.cdl $(HANDOFF_VIEWS)/srr_rx_func.sdc $(HANDOFF_VIEWS)/srr_rx_shift.sdc
	$(call handoff_expect_failure,$(HANDOFF_CHECK_NETLIST) --netlist tests/cases/views_netlist_bad/srr_rx.v \
	  --work $(HANDOFF_BAD)/netlist,$(HANDOFF_BAD)/netlist.log,^FAIL port res_ready output)
