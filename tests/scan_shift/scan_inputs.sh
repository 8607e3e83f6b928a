#!/usr/bin/env bash
# Proof behind the functional-mode setup exception on the scan inputs (constraints/func_scan.sdc),
# on a database or a netlist: see check_scan_inputs.py.
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan-inputs: FAIL, $*"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: $0 DATABASE_OR_NETLIST OUTPUT_DIRECTORY"
input=$1
out=$2
[[ $out == build/* ]] || fail "the output directory must lie under build/"
for tool in openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -f $input ]] || fail "$input not found"
rm -rf "$out"
mkdir -p "$out"

case $input in
  *.odb)
    SCAN_ODB=$input SCAN_NETLIST=$out/netlist.v timeout 600 \
      openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-4}" tests/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1 \
      || fail "OpenROAD could not write the netlist, see $out/netlist.log"
    grep -q "^\[ERROR" "$out/netlist.log" && fail "OpenROAD errors in $out/netlist.log"
    ;;
  *.v)
    cp "$input" "$out/netlist.v"
    ;;
  *)
    fail "$input is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

timeout 600 python3 tests/scan_shift/check_scan_inputs.py "$out/netlist.v" --report "$out/scan_inputs.rpt"
status=$?
[[ $status -eq 124 ]] && fail "time-out"
exit $status
