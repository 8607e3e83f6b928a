SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/etowah_tdi.toml
SIGNOFF_CONFIG_78 := signoff/etowah_tdi_78.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/views.mk
include tests/checks.mk

.PHONY: help test ci model-check cases bench function-signoff early signoff own-checks scan-inputs-ci

help:
	@echo "make test      what CI runs: model checks, bench, sign-off function checks, flow to global placement"
	@echo "make bench     the testbench on the RTL"
	@echo "make place     the flow through detailed placement"
	@echo "make signoff   every stage to GDS, then the sign-off command"

# MODEL AND TEST CASES
model-check:
	python3 tests/check_model.py

cases:
	python3 tests/gen_cases.py --check

# BENCH
bench:
	tb/run_bench.sh

# Read-data hold and front-end hold under a reset whose arrival is skewed by 2 ns, on gate-level netlists
.PHONY: reset-order
reset-order:
	@tests/reset_order/run.sh . build/checks/reset_order

# SIGN-OFF CHECKS THAT NEED ONLY THE SOURCES
function-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps on the globally placed database
early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/legal_ci/legal.odb --out build/signoff/early

# CI
test: ci

# The scan-input proof and its broken copy, on the stitched database of global placement.
scan-inputs-ci: flow-ci
	@$(MAKE) --no-print-directory scan-inputs test-scan-inputs SCAN_ODB=$(FLOW_OUT)/legal_ci/legal.odb

CI_STEPS := model-check cases bench reset-order function-signoff flow-ci early test-check-floorplan scan-inputs-ci
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# FULL SIGN-OFF
# Every stage to GDS, our own checks, then the sign-off command on both revisions.
own-checks: gds check-floorplan
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FLOW_OUT)/final/final.odb
	$(MAKE) --no-print-directory scan-inputs SCAN_ODB=$(FLOW_OUT)/final/final.odb
	$(MAKE) --no-print-directory xcheck

# The 78 MHz revision is derived and judged even when the base run fails, and the target fails
# if either does.
signoff: own-checks
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	{ $(MAKE) --no-print-directory eco78-gds && \
	  $(MAKE) --no-print-directory scan-inputs SCAN_ODB=$(ECO_OUT)/final.odb CHECKS_OUT=build/checks_78 && \
	  signoff run $(SIGNOFF_CONFIG_78) -j $(SIGNOFF_CORES); } || status=1; \
	exit $$status
