# srr_rx build and test entry points

SIGNOFF_CFG := signoff/srr_rx.toml
JOBS        ?= 8

.PHONY: all test model cases check-cases bench function bench-ring-length-bad bench-sample-lost-code-bad signoff early

all: test

# MODEL AND CASES
model:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 tests/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases_check
	python3 tests/gen_cases.py --out build/cases_check
	for case in build/cases_check/*; do diff -r tests/cases/$$(basename $$case) $$case || exit 1; done

# FUNCTION
bench:
	signoff run $(SIGNOFF_CFG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CFG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# BENCH ON A FAULTY PACKAGE
# Each patch in tests/cases moves one figure of the RTL's package that the interface specification states. The
# bench types that figure itself, so it must fail on the patched copy, with the given pattern in its log.
# ring_length: the configuration one bit longer, so the ring is 139 bits long and its status fields move up.
# sample_lost_code: SAMPLE_LOST reported as code 0x07.
comma := ,

define bench_bad
rm -rf build/$(1)_bad
mkdir -p build/$(1)_bad/design
tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C build/$(1)_bad/design
patch -d build/$(1)_bad/design -p1 < tests/cases/$(1)/srr_pkg.patch
$(call expect_failure,(cd build/$(1)_bad/design && signoff run $(SIGNOFF_CFG) -j $(JOBS) --only design$(comma)bench --out ../bench),$(CHECKS_OUT)/$(1)_bad.log,$(2))
endef

bench-ring-length-bad:
	$(call bench_bad,ring_length,BENCH FAIL .*ring)

bench-sample-lost-code-bad:
	$(call bench_bad,sample_lost_code,BENCH FAIL .*res_data 0700000000000000$(comma) expected 0100000000000000)

# LAYOUT
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

# SIGN-OFF
# The routed block first, then the sign-off run, the project's own scripts, and the timing, SRAM pin, port
# and fill reports on sign-off's parasitics. Every step runs, and the target fails if any of them does.
# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv instead of comparing with them.
SIGNOFF_RECORD ?=

signoff: $(FLOW_RESULTS)/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CFG) -j $(JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_RECORD=build/flow/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory check-gating || status=1; \
	$(MAKE) --no-print-directory check-gating-final || status=1; \
	$(MAKE) --no-print-directory check-enable-report ENABLE_DB=$(FLOW_RESULTS)/6_final.odb \
	  ENABLE_SPEF_SLOW=build/signoff/srr_rx/parasitics/slow_1p08V_125C.spef ENABLE_SPEF_FAST=build/signoff/srr_rx/parasitics/fast_1p32V_m40C.spef \
	  ENABLE_REPORT=build/reports/enable_broadcast_final.rpt || status=1; \
	$(MAKE) --no-print-directory paths-report sram-report ports-report fill-estimate || status=1; \
	exit $$status

test:
	bash scripts/run_tests.sh
