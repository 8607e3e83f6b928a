#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "xcheck: FAIL, $*"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: $0 SOURCE_ROOT OUTPUT_DIRECTORY"
root=$1
out=$2
[[ $out == build/* ]] || fail "the output directory must lie under build/"
start=$(date +%s)

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
# Icarus 12 cannot evaluate the ring's layout functions as constants.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[[ -n $version && $version -ge 13 ]] || fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"
LIB=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
CELLS=("$LIB/sky130_fd_sc_hd/verilog/primitives.v" "$LIB/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#files[@]} -gt 0 && -n ${files[0]} ]] || fail "design.json lists no RTL"
rtl=()
for file in "${files[@]}"; do
  [[ -f $root/$file ]] || fail "$root/$file not found"
  rtl+=("$root/$file")
done
for file in "${CELLS[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out/models"

# SRAM MODELS
# Icarus cannot elaborate the kit's SRAM models as they are, because their access messages
# index mem above its declaration. The run-time copies declare mem first and print nothing.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  source=$LIB/sky130_sram_macros/verilog/$macro.v
  model=$out/models/$macro.v
  [[ -f $source ]] || fail "$source not found"
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];$/d' \
      -e 's/^  reg  csb0_reg;$/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' \
      -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$source" > "$model"
  declared=$(grep -n "mem \[0:RAM_DEPTH-1\];" "$model" | cut -d: -f1)
  used=$(grep -n "mem\[" "$model" | head -1 | cut -d: -f1)
  if [[ $(grep -c "mem \[0:RAM_DEPTH-1\];" "$model") -ne 1 || -z $used || $declared -ge $used ]] ||
     ! grep -q "parameter VERBOSE = 0" "$model"; then
    fail "the edit of $source no longer applies"
  fi
done

# BUILD
# Icarus does not support the RTL's concurrent assertions, and -gsupported-assertions skips them.
timeout 600 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$out/xcheck.vvp" \
  "$out"/models/*.v -l "${CELLS[0]}" -l "${CELLS[1]}" "${rtl[@]}" tests/xcheck/xcheck_tb.sv > "$out/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "time-out while compiling"
[[ $status -eq 0 ]] || fail "Icarus could not compile the RTL, see $out/build.log"

# RUNS
# One run starts the clocks after the resets are asserted, the other runs them with every input
# at X first. X edges on gated clocks hide some lost resets, and late clocks hide others.
failed=()
for start_order in resets_first clocks_first; do
  log=$out/run.$start_order.log
  timeout 600 vvp -n "$out/xcheck.vvp" +"$start_order" > "$log" 2>&1
  status=$?
  if [[ $status -eq 124 ]]; then
    failed+=("$start_order (time-out)")
  elif [[ $status -ne 0 ]] || grep -q "^XCHECK FAIL" "$log" || ! grep -q "^XCHECK PASS" "$log"; then
    grep "^xcheck:" "$log" | sed "s/^xcheck: /xcheck: $start_order: /" | head -12
    failed+=("$start_order")
  fi
done

seconds=$(( $(date +%s) - start ))
[[ ${#failed[@]} -eq 0 ]] || fail "unknown outputs after reset with ${failed[*]}, logs in $out"
echo "xcheck: PASS, no X or Z on sum_valid, sum_data, reg_ack, reg_rdata or scan_out after either start order, in $seconds s"
