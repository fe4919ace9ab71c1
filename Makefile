# srr_rx build and test entry points

SIGNOFF_CFG := signoff/srr_rx.toml
JOBS        ?= 8

.PHONY: all test model cases check-cases bench function signoff early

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

# LAYOUT
include flow/flow.mk
include scripts/checks.mk

# SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CFG) -j $(JOBS)

test:
	bash scripts/run_tests.sh
