#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan-shift: FAIL, $*"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: $0 DATABASE_OR_NETLIST OUTPUT_DIRECTORY"
input=$1
out=$2
[[ $out == build/* ]] || fail "the output directory must lie under build/"
threads=${CHECK_THREADS:-4}
start=$(date +%s)

# TOOLS AND FILES
for tool in openroad verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
LIB=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
MODELS=(
  "$LIB/sky130_fd_sc_hd/verilog/primitives.v"
  "$LIB/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$LIB/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$LIB/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
)
for file in "$input" "${MODELS[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"

# NETLIST
case $input in
  *.odb)
    SCAN_ODB=$input SCAN_NETLIST=$out/netlist.v timeout 600 \
      openroad -no_init -no_splash -exit -threads "$threads" tests/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1 \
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

# CHAINS
timeout 600 python3 tests/scan_shift/trace_chains.py "$out/netlist.v" --chains "$out/chains.txt" --report "$out/chains.rpt" \
  | tee "$out/trace.log"
status=${PIPESTATUS[0]}
[[ $status -eq 124 ]] && fail "time-out while tracing the chains"
[[ $status -eq 0 ]] || fail "the chain structure is wrong, see $out/chains.rpt"
lengths=$(sed -n 's/.*lengths //p' "$out/trace.log")
chains=$(wc -l < "$out/chains.txt")

# BUILD
# Verilator settles every buffered and gated clock before any flop updates, so the zero-delay
# cell models cannot race. The C++ is built at -O0, which builds five times faster and runs in seconds.
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
  --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift -j "$threads" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${MODELS[@]}" "$out/netlist.v" tests/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "time-out while building the simulation"
[[ $status -eq 0 ]] || fail "Verilator build failed, see $out/build.log"

# SHIFT RUNS
# Verilator has two states, so every run is repeated from zeros, ones and two random start
# states. A bit that depends on the start state, an X in four states, then fails at least once.
failed=()
for start_state in "0 1" "1 1" "2 1" "2 2"; do
  read -r reset seed <<< "$start_state"
  name=reset$reset.seed$seed
  log=$out/shift.$name.log
  timeout 600 "$out/obj/scan_shift" +chains="$out/chains.txt" +verilator+rand+reset+"$reset" +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  if [[ $status -eq 124 ]]; then
    failed+=("$name (time-out)")
  elif [[ $status -ne 0 ]] || ! grep -q "^SCAN SHIFT PASS" "$log" || grep -q -E "^SCAN SHIFT FAIL|%Error|%Fatal" "$log"; then
    [[ ${#failed[@]} -gt 0 ]] || grep "^scan-shift:" "$log" | head -12
    failed+=("$name")
  fi
done

seconds=$(( $(date +%s) - start ))
[[ ${#failed[@]} -eq 0 ]] || fail "wrong or unknown scan_out bits from start states ${failed[*]}, logs in $out"
echo "scan-shift: PASS, $chains chains of $lengths flops shift from 4 start states, in $seconds s"
