REPORT_DB       ?= $(FLOW_RESULTS)/6_final.odb
REPORT_SPEF_DIR ?= build/signoff/srr_rx/parasitics
REPORT_OUT      ?= build/reports

.PHONY: paths-report sram-report

# SESSIONS
# One openroad session for each corner and mode, with sign-off's SPEF of that corner. The log stays beside
# the report and its end is shown when the session fails.
# $(call report_session,script,corner,mode,report name)
define report_session
REPORT_CORNER=$(2) REPORT_MODE=$(3) REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF_DIR)/$(2).spef \
  REPORT_SDC=flow/srr_rx.sdc REPORT_FILE=$(REPORT_OUT)/$(4)_$(2)_$(3).rpt \
  openroad -no_init -no_splash -threads 4 -exit flow/$(1) > $(REPORT_OUT)/$(4)_$(2)_$(3).log 2>&1 \
  || { tail -20 $(REPORT_OUT)/$(4)_$(2)_$(3).log; exit 1; }
endef

# WORST PATHS AND SLACK DISTRIBUTION
# Setup at the slow corner in func, hold at the fast corner in both modes.
PATHS_PARTS = slow_1p08V_125C_func fast_1p32V_m40C_func fast_1p32V_m40C_shift

paths-report:
	@mkdir -p $(REPORT_OUT)
	rm -f $(REPORT_OUT)/paths.rpt $(REPORT_OUT)/paths_*.rpt
	$(call report_session,report_paths.tcl,slow_1p08V_125C,func,paths)
	$(call report_session,report_paths.tcl,fast_1p32V_m40C,func,paths)
	$(call report_session,report_paths.tcl,fast_1p32V_m40C,shift,paths)
	cat $(PATHS_PARTS:%=$(REPORT_OUT)/paths_%.rpt) > $(REPORT_OUT)/paths.rpt
	@cat $(REPORT_OUT)/paths.rpt
	@echo "report written to $(REPORT_OUT)/paths.rpt"

# SRAM PINS
# Wires, loads, slews, setup and the registers at the slow corner, hold at the fast corner, both in func.
SRAM_PARTS = slow_1p08V_125C_func fast_1p32V_m40C_func

sram-report:
	@mkdir -p $(REPORT_OUT)
	rm -f $(REPORT_OUT)/sram.rpt $(REPORT_OUT)/sram_*.rpt
	$(call report_session,report_sram.tcl,slow_1p08V_125C,func,sram)
	$(call report_session,report_sram.tcl,fast_1p32V_m40C,func,sram)
	cat $(SRAM_PARTS:%=$(REPORT_OUT)/sram_%.rpt) > $(REPORT_OUT)/sram.rpt
	@cat $(REPORT_OUT)/sram.rpt
	@echo "report written to $(REPORT_OUT)/sram.rpt"

# PORT BOUNDARY
# Boundary cells, pin distances and port net capacitance at the slow corner in func.
.PHONY: ports-report ports-report-bad

ports-report:
	@mkdir -p $(REPORT_OUT)
	rm -f $(REPORT_OUT)/ports.rpt $(REPORT_OUT)/ports_*.rpt
	$(call report_session,report_ports.tcl,slow_1p08V_125C,func,ports)
	cp $(REPORT_OUT)/ports_slow_1p08V_125C_func.rpt $(REPORT_OUT)/ports.rpt
	@cat $(REPORT_OUT)/ports.rpt
	@echo "report written to $(REPORT_OUT)/ports.rpt"

# The slow SPEF cut after its first net leaves every port net without parasitics. The target passes only
# when the report exits with 1 and names ring_so's net.
PORTS_BAD = $(REPORT_OUT)/ports_bad

ports-report-bad:
	@mkdir -p $(PORTS_BAD)
	awk '/^\*D_NET/ && ++nets == 2 {exit} {print}' $(REPORT_SPEF_DIR)/slow_1p08V_125C.spef \
	  > $(PORTS_BAD)/slow_1p08V_125C.spef
	@REPORT_CORNER=slow_1p08V_125C REPORT_MODE=func REPORT_DB=$(REPORT_DB) \
	  REPORT_SPEF=$(PORTS_BAD)/slow_1p08V_125C.spef REPORT_SDC=flow/srr_rx.sdc REPORT_FILE=$(PORTS_BAD)/ports.rpt \
	  openroad -no_init -no_splash -threads 2 -exit flow/report_ports.tcl > $(PORTS_BAD)/ports.log 2>&1; \
	  status=$$?; grep -m 3 '^FAIL' $(PORTS_BAD)/ports.log; tail -1 $(PORTS_BAD)/ports.log; \
	  test $$status -eq 1 && grep -q '^FAIL ring_so: no parasitics' $(PORTS_BAD)/ports.log

# FILL CAPACITANCE ESTIMATE
# Sign-off extracts the database, which holds no fill. The fill's distance to each signal wire is measured
# in the filled GDS, turned into added capacitance per um from the pattern rules, and added to copies of
# sign-off's SPEF. Setup at the slow corner and hold at the fast corner are then timed with and without it.
.PHONY: fill-estimate

FILL_ESTIMATE_GDS ?= $(FLOW_RESULTS)/6_final.gds
FILL_ESTIMATE_DEF ?= $(FLOW_RESULTS)/6_final.def
FILL_ESTIMATE_OUT  = $(REPORT_OUT)/fill
FILL_RULES         = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_SESSIONS      = slow_1p08V_125C:func fast_1p32V_m40C:func fast_1p32V_m40C:shift

fill-estimate:
	@mkdir -p $(FILL_ESTIMATE_OUT)
	rm -f $(FILL_ESTIMATE_OUT)/*.rpt $(FILL_ESTIMATE_OUT)/*.spef
	klayout -b -r flow/fill_measure.py -rd input=$(FILL_ESTIMATE_GDS) -rd output=$(FILL_ESTIMATE_OUT)/measure.json \
	  -rd top=srr_rx > $(FILL_ESTIMATE_OUT)/measure.log 2>&1 || { tail $(FILL_ESTIMATE_OUT)/measure.log; exit 1; }
	python3 flow/fill_spef.py --measure $(FILL_ESTIMATE_OUT)/measure.json --rules $(FILL_RULES) \
	  --def $(FILL_ESTIMATE_DEF) --table $(FILL_ESTIMATE_OUT)/layers.json \
	  --spef $(REPORT_SPEF_DIR)/slow_1p08V_125C.spef $(FILL_ESTIMATE_OUT)/slow_1p08V_125C.spef \
	  --spef $(REPORT_SPEF_DIR)/fast_1p32V_m40C.spef $(FILL_ESTIMATE_OUT)/fast_1p32V_m40C.spef
	for session in $(FILL_SESSIONS); do \
	  corner=$${session%%:*}; mode=$${session##*:}; \
	  for parasitics in signoff fill; do \
	    spef=$(REPORT_SPEF_DIR)/$$corner.spef; \
	    test $$parasitics = fill && spef=$(FILL_ESTIMATE_OUT)/$$corner.spef; \
	    name=$(FILL_ESTIMATE_OUT)/$${parasitics}_$${corner}_$$mode; \
	    REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_DB=$(REPORT_DB) REPORT_SPEF=$$spef \
	      REPORT_SDC=flow/srr_rx.sdc REPORT_FILE=$$name.rpt \
	      openroad -no_init -no_splash -threads 4 -exit flow/report_fill.tcl > $$name.log 2>&1 \
	      || { tail -20 $$name.log; exit 1; }; \
	  done; \
	done
	@{ echo "Fill capacitance estimate: fill counted as grounded, worst slack in ns"; \
	  printf "%-26s %9s %9s  %s\n" Check Sign-off "With fill" "Endpoint with fill"; \
	  for session in $(FILL_SESSIONS); do \
	    corner=$${session%%:*}; mode=$${session##*:}; \
	    for check in setup hold; do \
	      case $$check$$corner in setupfast*|holdslow*) continue;; esac; \
	      before=$$(awk -v c=$$check '$$1 == c {print $$2}' $(FILL_ESTIMATE_OUT)/signoff_$${corner}_$$mode.rpt); \
	      after=$$(awk -v c=$$check '$$1 == c {print $$2, $$3}' $(FILL_ESTIMATE_OUT)/fill_$${corner}_$$mode.rpt); \
	      test -n "$$before" && test -n "$$after" || { echo "no $$check figure for $$corner $$mode"; exit 1; }; \
	      printf "%-26s %9s %9s  %s\n" "$$check $${corner%%_*} $$mode" $$before $$after; \
	    done; \
	  done; } > $(FILL_ESTIMATE_OUT)/fill.rpt
	@cat $(FILL_ESTIMATE_OUT)/fill.rpt
	@echo "report written to $(FILL_ESTIMATE_OUT)/fill.rpt"

# POWER MAP
# Sign-off's power by group, unit, clock gate and clock tree part, from sign-off's power table, activity and
# typical parasitics, with a simulation of the workload on the final netlist for what happens in each cycle.
# Set POWER_MAP_SIGNOFF and POWER_MAP_RESULTS to map another run. The names keep clear of the stage power
# estimate's POWER_ACTIVITY in flow/flow.mk, which would otherwise win.
.PHONY: power-report power-report-bad

POWER_MAP_SIGNOFF   ?= build/signoff/srr_rx
POWER_MAP_RESULTS   ?= $(FLOW_RESULTS)
POWER_MAP_INSTANCES ?= $(POWER_MAP_SIGNOFF)/power/instances.tsv
POWER_MAP_ACTIVITY  ?= $(POWER_MAP_SIGNOFF)/activity/activity.tcl
POWER_MAP_FIGURES   ?= $(POWER_MAP_SIGNOFF)/report.json
POWER_MAP_SPEF      ?= $(POWER_MAP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_MAP_DB        ?= $(POWER_MAP_RESULTS)/6_final.odb
POWER_MAP_NETLIST   ?= $(POWER_MAP_RESULTS)/6_final.v
POWER_MAP_OUT        = build/power_map
POWER_MAP_COMMAND    = python3 scripts/power_map.py --figures $(POWER_MAP_FIGURES) --spef $(POWER_MAP_SPEF) \
  --db $(POWER_MAP_DB) --netlist $(POWER_MAP_NETLIST) \
  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --sram-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

power-report:
	@mkdir -p $(REPORT_OUT)
	$(POWER_MAP_COMMAND) --instances $(POWER_MAP_INSTANCES) --activity $(POWER_MAP_ACTIVITY) \
	  --out $(POWER_MAP_OUT) --report $(REPORT_OUT)/power_map.rpt

# The power table with one line cut short, and an activity file that is not there. The target passes only
# when the map rejects each with its own message.
POWER_MAP_BAD     = $(REPORT_OUT)/power_bad
POWER_MAP_CUT     = $(POWER_MAP_COMMAND) --instances $(POWER_MAP_BAD)/instances.tsv --activity $(POWER_MAP_ACTIVITY) \
  --out $(POWER_MAP_OUT)/bad --report $(POWER_MAP_BAD)/power_map.rpt
POWER_MAP_MISSING = $(POWER_MAP_COMMAND) --instances $(POWER_MAP_INSTANCES) --activity $(POWER_MAP_BAD)/activity.tcl \
  --out $(POWER_MAP_OUT)/bad --report $(POWER_MAP_BAD)/power_map.rpt

power-report-bad:
	@mkdir -p $(POWER_MAP_BAD)
	awk 'NR == 5000 {print substr($$0, 1, 40); next} {print}' $(POWER_MAP_INSTANCES) > $(POWER_MAP_BAD)/instances.tsv
	$(call expect_failure,$(POWER_MAP_CUT),$(POWER_MAP_BAD)/cut.log,^FAIL .*instances.tsv line 5000)
	$(call expect_failure,$(POWER_MAP_MISSING),$(POWER_MAP_BAD)/missing.log,^FAIL cannot read .*activity.tcl)
