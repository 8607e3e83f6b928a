#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "reg-latency: FAIL, $*"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: $0 SOURCE_ROOT OUTPUT_DIRECTORY"
root=$1
out=$2
[[ $out == build/* ]] || fail "the output directory must lie under build/"
start=$(date +%s)

# TOOLS AND FILES
for tool in verilator make c++ python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
LIB=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
CELLS=("$LIB/sky130_fd_sc_hd/verilog/primitives.v" "$LIB/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
[[ -f design.json ]] || fail "design.json not found"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#files[@]} -gt 0 && -n ${files[0]} ]] || fail "design.json lists no RTL"
rtl=()
for file in "${files[@]}"; do
  [[ -f $root/$file ]] || fail "$root/$file not found"
  rtl+=("$root/$file")
done
mapfile -t include_dirs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json")).get("inc") or []))')
includes=("-I$root/rtl")
for dir in "${include_dirs[@]}"; do
  [[ -n $dir ]] && includes+=("-I$root/$dir")
done
for file in "${CELLS[@]}" tests/reg_latency/reg_latency_tb.sv; do
  [[ -f $file ]] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out/models"

# SRAM MODELS
# OpenRAM's models print every access, so quiet copies are made at run time.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  source=$LIB/sky130_sram_macros/verilog/$macro.v
  [[ -f $source ]] || fail "$source not found"
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$source" > "$out/models/$macro.v"
  grep -q "parameter VERBOSE = 0" "$out/models/$macro.v" || fail "the edit of $source no longer applies"
done

# BUILD
# Verilator is used because it runs the sweep about ten times faster than Icarus, which more
# than repays its build. The fast-path code is compiled at -O1, which builds a quarter faster
# than the default -Os and runs faster too.
timeout 300 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module reg_latency_tb --Mdir "$out/obj" -o sim -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${includes[@]}" "$out"/models/*.v -v "${CELLS[0]}" -v "${CELLS[1]}" "${rtl[@]}" tests/reg_latency/reg_latency_tb.sv \
  > "$out/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "time-out while building"
[[ $status -eq 0 && -x $out/obj/sim ]] || fail "Verilator could not build the RTL, see $out/build.log"

# RUNS
# clk_smp at 13.333 ns and 12.82 ns drifts against the 100 ns clk_reg, so every phase between
# the clocks recurs throughout each run. The shift mode runs both clocks at 20 MHz, and clk_smp
# is 0.02% faster there for the same reason. The interface gives the limits with clk_smp at
# 75 MHz, so that run checks the handshake without them.
runs=(
  "func_75 +smp_ns=13.333 +reg_ns=100"
  "func_78 +smp_ns=12.82 +reg_ns=100"
  "shift_20 +smp_ns=49.99 +reg_ns=50 +no_limits"
)
failed=()
late=()
worst_rise=-1
worst_reset=-1
worst_fall=-1
total=0
for run in "${runs[@]}"; do
  name=${run%% *}
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/sim" +verilator+seed+7 +verilator+rand+reset+2 +name="$name" ${run#* } > "$log" 2>&1
  status=$?
  result=$(grep "^REG LATENCY \(PASS\|FAIL\) $name " "$log")
  if [[ $status -eq 124 ]]; then
    failed+=("$name (time-out)")
  elif [[ $status -ne 0 ]] || grep -q -E "%Error|%Fatal|Assertion failed|^REG LATENCY FAIL" "$log" || [[ $result != "REG LATENCY PASS"* ]]; then
    grep -E "^reg_latency: .* (rose|fell|lost|acknowledged|still high|time-out|measured)" "$log" | head -8
    grep -m 3 -E "%Error|%Fatal|Assertion failed" "$log"
    [[ -n $result ]] && echo "$result"
    grep -q "^reg_latency: late \(rise\|fall\)" "$log" && late+=("$name")
    failed+=("$name")
  else
    echo "$result"
    figures=$(echo "$result" |
      sed -n 's/^REG LATENCY PASS [a-z_0-9]* worst rise \([0-9]*\) cycles ([a-z 0-9]*), worst fall \([0-9]*\) ([a-z 0-9]*), \([0-9]*\) requests$/\1 \2 \3/p')
    reset=$(sed -n "s/^reg_latency: $name: [0-9]* rises counted, worst [0-9]* from reg_req and \([0-9]*\) from both domains leaving reset, .*/\1/p" "$log")
    [[ $figures =~ ^[0-9]+\ [0-9]+\ [0-9]+$ ]] || fail "unparsed result line of $name: $result"
    [[ $reset =~ ^[0-9]+$ ]] || fail "no latency after reset in $log"
    read -r rise fall requests <<< "$figures"
    total=$((total + requests))
    if [[ $run == *+no_limits* ]]; then
      shift_rise=$rise
      shift_reset=$reset
      shift_fall=$fall
    else
      (( rise > worst_rise )) && worst_rise=$rise
      (( reset > worst_reset )) && worst_reset=$reset
      (( fall > worst_fall )) && worst_fall=$fall
    fi
  fi
done

seconds=$(( $(date +%s) - start ))
[[ ${#late[@]} -eq 0 ]] || fail "reg_ack later than the limit in ${late[*]}, logs in $out"
[[ ${#failed[@]} -eq 0 ]] || fail "lost or wrong acknowledges, or no result, in ${failed[*]}, logs in $out"
[[ $worst_rise -ge 0 && $worst_reset -ge 0 && $worst_fall -ge 0 && -n ${shift_rise:-} ]] || fail "no latency measured, logs in $out"
echo "reg-latency: PASS, with clk_smp at 75 and 78 MHz reg_ack rose at most $worst_rise clk_reg cycles after reg_req" \
     "or both domains leaving reset ($worst_reset counted from the reset, limit 8) and fell at most $worst_fall after reg_req (limit 6);" \
     "at the shift mode's 20 MHz clocks, which have no limit, $shift_rise ($shift_reset) and $shift_fall, and no request" \
     "was lost; $total requests in $seconds s"
