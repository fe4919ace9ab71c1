CHECKS_OUT     = build/checks
CHECKS_RESULTS = build/flow/results/ihp-sg13g2/srr_rx/base

.PHONY: check-xprop check-xprop-bad check-gating check-gating-final check-gating-bad check-enable-report \
  check-enable-report-bad check-scan check-scan-bad

# BAD INPUTS
# A -bad target passes only when its check exits with 1 and prints the expected failure, so that a
# crash or a missing input does not count as a rejection.
define expect_failure
@mkdir -p $(CHECKS_OUT)
@$(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 1 && grep -q '$(3)' $(2)
endef

# FOUR-STATE RESET
# The RTL always, and a netlist when XPROP_NETLIST names one.
XPROP_NETLIST ?=

check-xprop:
	python3 scripts/check_xprop.py --out $(CHECKS_OUT)/xprop
	$(if $(XPROP_NETLIST),python3 scripts/check_xprop.py --netlist $(XPROP_NETLIST) --out $(CHECKS_OUT)/xprop_netlist)

XPROP_BAD = python3 scripts/check_xprop.py --patch tests/cases/xprop_lost_reset/srr_result.patch \
  --out $(CHECKS_OUT)/xprop_bad

check-xprop-bad:
	$(call expect_failure,$(XPROP_BAD),$(CHECKS_OUT)/xprop_bad.log,^XPROP FAIL)

# CLOCK GATING
GATING_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v

check-gating:
	python3 scripts/check_gating.py $(GATING_NETLIST)

# The final netlist adds scan flops, the clock tree and the lockup latches, which the check reads through.
GATING_FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v

check-gating-final:
	python3 scripts/check_gating.py $(GATING_FINAL_NETLIST)

check-gating-bad:
	$(call expect_failure,python3 scripts/check_gating.py tests/cases/gating_ungated/srr_rx.v,$(CHECKS_OUT)/gating_bad.log,^FAIL too few)

# ENABLE AND BROADCAST TIMING
# Parasitics are estimated from placement unless ENABLE_SPEF_SLOW and ENABLE_SPEF_FAST name extracted ones.
ENABLE_DB     ?= build/flow/place.odb
ENABLE_REPORT ?= build/reports/enable_broadcast.rpt
ENABLE_SPEF_SLOW ?=
ENABLE_SPEF_FAST ?=
CHECKS_OPENROAD = $(if $(ENABLE_SPEF_SLOW),ENABLE_SPEF_SLOW=$(ENABLE_SPEF_SLOW) ENABLE_SPEF_FAST=$(ENABLE_SPEF_FAST)) \
  openroad -no_init -no_splash -threads 2 -exit scripts/enable_broadcast.tcl

check-enable-report:
	ENABLE_DB=$(ENABLE_DB) ENABLE_SDC=flow/srr_rx.sdc ENABLE_REPORT=$(ENABLE_REPORT) $(CHECKS_OPENROAD)

# One run with an exception on the enable and one on the lane broadcast. The check must reject both.
ENABLE_BAD = ENABLE_DB=$(ENABLE_DB) ENABLE_REPORT=$(CHECKS_OUT)/enable_bad.rpt \
  ENABLE_SDC="flow/srr_rx.sdc tests/cases/enable_multicycle/multicycle.sdc tests/cases/enable_lanes_multicycle/lanes_multicycle.sdc" \
  $(CHECKS_OPENROAD)

check-enable-report-bad:
	$(call expect_failure,$(ENABLE_BAD),$(CHECKS_OUT)/enable_bad.log,^FAIL .*set_multicycle_path .* enable paths)
	@grep -q '^FAIL .*set_multicycle_path .* lanes paths' $(CHECKS_OUT)/enable_bad.log

# SCAN SHIFT
# SCAN_RECORD, when given, is the stitching record whose chain lengths the netlist must match.
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_RECORD  ?=

check-scan:
	python3 scripts/check_scan.py $(SCAN_NETLIST) $(if $(SCAN_RECORD),--record $(SCAN_RECORD)) \
	  --out $(CHECKS_OUT)/scan

SCAN_BAD = python3 scripts/check_scan.py tests/cases/scan_broken/srr_rx.v --out $(CHECKS_OUT)/scan_bad

check-scan-bad:
	$(call expect_failure,$(SCAN_BAD),$(CHECKS_OUT)/scan_bad.log,^FAIL chain 1)

# DECAP CAPACITANCE
# The kit's Liberty gives its decap cells no capacitance; this simulates them with the kit's device models.
.PHONY: decap-capacitance decap-capacitance-bad

decap-capacitance:
	python3 scripts/decap_capacitance.py --out build/decap_cap

DECAP_BAD = python3 scripts/decap_capacitance.py --out $(CHECKS_OUT)/decap_bad \
  --models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models/cornerCAP.lib

decap-capacitance-bad:
	$(call expect_failure,$(DECAP_BAD),$(CHECKS_OUT)/decap_bad.log,^FAIL ngspice exited 1)

# SAMPLE SPAN
.PHONY: check-span check-span-bad

check-span:
	python3 scripts/check_monitor.py span --out $(CHECKS_OUT)/span

SPAN_BAD = python3 scripts/check_monitor.py span --patch tests/cases/span_never_closes/srr_sequencer.patch \
  --out $(CHECKS_OUT)/span_bad

check-span-bad:
	$(call expect_failure,$(SPAN_BAD),$(CHECKS_OUT)/span_bad.log,^SPAN FAIL .*sample_span_q is 1 and should be 0)

# SRAM ACCESS
.PHONY: check-sram-access check-sram-access-bad

check-sram-access:
	python3 scripts/check_monitor.py sram_access --out $(CHECKS_OUT)/sram_access

# The patch makes the CATCH match of srr_result.sv's eng_enable logic test HIGH, as a sign-off mutant does.
# It adds ENG reads during the read-out whose data no beat carries.
SRAM_ACCESS_BAD = python3 scripts/check_monitor.py sram_access --patch tests/cases/mutant_eng_read/srr_result.patch \
  --out $(CHECKS_OUT)/sram_access_bad

check-sram-access-bad:
	$(call expect_failure,$(SRAM_ACCESS_BAD),$(CHECKS_OUT)/sram_access_bad.log,^SRAM FAIL .*read-out reads ENG word)
