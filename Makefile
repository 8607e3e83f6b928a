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

# Acknowledge latency of the register port around resets, on the RTL with clk_smp at 75 and 78 MHz
# and at the shift mode's clocks
.PHONY: reg-latency test-reg-latency
reg-latency:
	@tests/reg_latency/run.sh . build/checks/reg_latency

# The copy of the RTL has a third stage on the front end's acknowledge synchronizer, which delays
# both the acceptance of a request and its acknowledge by one clk_reg cycle.
REG_LATENCY_FAULT := build/checks/reg_latency_fault

test-reg-latency:
	@rm -rf $(REG_LATENCY_FAULT) && mkdir -p $(REG_LATENCY_FAULT)/source
	@cp -r rtl $(REG_LATENCY_FAULT)/source/rtl
	@patch -s -p1 -d $(REG_LATENCY_FAULT)/source < tests/faults/reg_latency_slow_accept.patch && \
	  grep -q "acknowledge_sync <= acknowledge_late" $(REG_LATENCY_FAULT)/source/rtl/etowah_reg_port.sv || \
	  { echo "test-reg-latency: FAIL, tests/faults/reg_latency_slow_accept.patch no longer applies"; exit 1; }
	@if tests/reg_latency/run.sh $(REG_LATENCY_FAULT)/source $(REG_LATENCY_FAULT)/check > $(REG_LATENCY_FAULT)/check.log 2>&1; then \
	  echo "test-reg-latency: FAIL, reg-latency passed the RTL with a third acknowledge stage"; exit 1; \
	fi
	@grep -q "^reg-latency: FAIL, reg_ack later than the limit" $(REG_LATENCY_FAULT)/check.log && \
	  grep -q "^reg_latency: late rise" $(REG_LATENCY_FAULT)/check.log || { \
	  tail -n 5 $(REG_LATENCY_FAULT)/check.log; echo "test-reg-latency: FAIL, reg-latency failed for another reason"; exit 1; }
	@grep -m 1 "^reg_latency: late rise" $(REG_LATENCY_FAULT)/check.log
	@grep -m 1 "^reg-latency: FAIL" $(REG_LATENCY_FAULT)/check.log
	@echo "test-reg-latency: PASS, reg-latency rejects the RTL with a third acknowledge stage"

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

CI_STEPS := model-check cases bench reset-order reg-latency test-reg-latency function-signoff flow-ci early test-check-floorplan scan-inputs-ci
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
