# SCAN SHIFT AND FOUR-STATE CHECKS
SCAN_ODB ?= build/flow/place/place.odb
CHECKS_OUT ?= build/checks
CHECK_THREADS ?= 4

.PHONY: scan-shift test-scan-shift scan-inputs test-scan-inputs xcheck test-xcheck

scan-shift:
	@CHECK_THREADS=$(CHECK_THREADS) tests/scan_shift/run.sh $(SCAN_ODB) $(CHECKS_OUT)/scan_shift

# Two broken copies of the netlist: one SCD pin moved off chain 3, which the trace must find,
# and one flop of chain 3 held in reset, which only the shift simulation can find.
SCAN_BROKEN := $(CHECKS_OUT)/scan_shift_broken

test-scan-shift:
	@rm -rf $(SCAN_BROKEN) && mkdir -p $(SCAN_BROKEN)
	@SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_BROKEN)/netlist.v timeout 600 \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/scan_shift/write_netlist.tcl > $(SCAN_BROKEN)/netlist.log 2>&1 \
	  || { echo "test-scan-shift: FAIL, no netlist from $(SCAN_ODB)"; exit 1; }
	@for fault in cut reset; do \
	  python3 tests/scan_shift/break_chain.py $(SCAN_BROKEN)/netlist.v $(SCAN_BROKEN)/$$fault.v --chain 3 \
	    --fault $$fault --expect $(SCAN_BROKEN)/$$fault.expect || { echo "test-scan-shift: FAIL, no $$fault copy"; exit 1; }; \
	  if CHECK_THREADS=$(CHECK_THREADS) tests/scan_shift/run.sh $(SCAN_BROKEN)/$$fault.v $(SCAN_BROKEN)/$$fault > $(SCAN_BROKEN)/$$fault.log 2>&1; then \
	    echo "test-scan-shift: FAIL, scan-shift passed the netlist with the $$fault fault"; exit 1; \
	  fi; \
	  grep -q -F -f $(SCAN_BROKEN)/$$fault.expect $(SCAN_BROKEN)/$$fault.log || { \
	    tail -n 5 $(SCAN_BROKEN)/$$fault.log; echo "test-scan-shift: FAIL, scan-shift failed the $$fault fault for another reason"; exit 1; }; \
	  grep -m 1 -F -f $(SCAN_BROKEN)/$$fault.expect $(SCAN_BROKEN)/$$fault.log; \
	done
	@echo "test-scan-shift: PASS, scan-shift rejects both broken copies of chain 3"

# Proof behind the functional-mode setup exception on the scan inputs (constraints/func_scan.sdc).
scan-inputs:
	@CHECK_THREADS=$(CHECK_THREADS) tests/scan_shift/scan_inputs.sh $(SCAN_ODB) $(CHECKS_OUT)/scan_inputs

# A broken copy of the netlist whose chain-3 scan input also drives the D pin of a flop.
SCAN_LEAK := $(CHECKS_OUT)/scan_inputs_broken

test-scan-inputs:
	@rm -rf $(SCAN_LEAK) && mkdir -p $(SCAN_LEAK)
	@SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_LEAK)/netlist.v timeout 600 \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) tests/scan_shift/write_netlist.tcl > $(SCAN_LEAK)/netlist.log 2>&1 \
	  || { echo "test-scan-inputs: FAIL, no netlist from $(SCAN_ODB)"; exit 1; }
	@python3 tests/scan_shift/break_chain.py $(SCAN_LEAK)/netlist.v $(SCAN_LEAK)/leak.v --chain 3 \
	  --fault leak --expect $(SCAN_LEAK)/leak.expect || { echo "test-scan-inputs: FAIL, no broken copy"; exit 1; }
	@if tests/scan_shift/scan_inputs.sh $(SCAN_LEAK)/leak.v $(SCAN_LEAK)/leak > $(SCAN_LEAK)/leak.log 2>&1; then \
	  echo "test-scan-inputs: FAIL, scan-inputs passed the netlist whose scan input reaches a D pin"; exit 1; \
	fi
	@grep -q -F -f $(SCAN_LEAK)/leak.expect $(SCAN_LEAK)/leak.log || { \
	  tail -n 5 $(SCAN_LEAK)/leak.log; echo "test-scan-inputs: FAIL, scan-inputs failed the broken copy for another reason"; exit 1; }
	@grep -m 1 -F -f $(SCAN_LEAK)/leak.expect $(SCAN_LEAK)/leak.log
	@echo "test-scan-inputs: PASS, scan-inputs rejects the netlist whose scan input reaches a D pin"

xcheck:
	@tests/xcheck/run.sh . $(CHECKS_OUT)/xcheck

# The copy of the RTL loses the reset of sum_data. Its register sits behind the output clock
# gate, which stays closed until the first valid set, so sum_data must come out of reset as X.
XCHECK_BROKEN := $(CHECKS_OUT)/xcheck_broken

test-xcheck:
	@rm -rf $(XCHECK_BROKEN) && mkdir -p $(XCHECK_BROKEN)/source
	@cp -r rtl $(XCHECK_BROKEN)/source/rtl
	@sed -i -e 's/^\(  always_ff @(posedge output_clk\) or negedge rst_n)$$/\1)/' \
	  -e "/^    if (!rst_n) sum_data <= '0;$$/d" \
	  -e 's/^    else        \(sum_data <= column_sum;\)$$/    \1/' $(XCHECK_BROKEN)/source/rtl/etowah_ring.sv
	@grep -q "^  always_ff @(posedge output_clk)$$" $(XCHECK_BROKEN)/source/rtl/etowah_ring.sv && \
	  ! grep -q "sum_data <= '0" $(XCHECK_BROKEN)/source/rtl/etowah_ring.sv || \
	  { echo "test-xcheck: FAIL, the edit of etowah_ring.sv no longer applies"; exit 1; }
	@if tests/xcheck/run.sh $(XCHECK_BROKEN)/source $(XCHECK_BROKEN)/check > $(XCHECK_BROKEN)/check.log 2>&1; then \
	  echo "test-xcheck: FAIL, xcheck passed the RTL without the reset of sum_data"; exit 1; \
	fi
	@grep -q "^xcheck: [a-z_]*: sum_data is x" $(XCHECK_BROKEN)/check.log || { \
	  tail -n 5 $(XCHECK_BROKEN)/check.log; echo "test-xcheck: FAIL, xcheck failed for another reason"; exit 1; }
	@grep -m 1 "^xcheck: [a-z_]*: sum_data is x" $(XCHECK_BROKEN)/check.log
	@echo "test-xcheck: PASS, xcheck rejects the RTL without the reset of sum_data"
