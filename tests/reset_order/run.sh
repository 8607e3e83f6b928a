#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "reset-order: FAIL, $*"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: $0 SOURCE_ROOT OUTPUT_DIRECTORY"
root=$1
out=$2
[[ $out == build/* ]] || fail "the output directory must lie under build/"
start=$(date +%s)

# TOOLS AND FILES
for tool in yosys yosys-config iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
LIB=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIMCELLS=$(yosys-config --datdir)/simcells.v
for file in "$LIB/primitives.v" "$LIB/sky130_fd_sc_hd.v" "$SIMCELLS" "$root/rtl/etowah_sync_bit.sv" \
            "$root/rtl/etowah_clock_gate.sv" "$root/rtl/etowah_reg_file.sv" "$root/rtl/etowah_reg_port.sv"; do
  [[ -f $file ]] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"

# The clock gate cell is a black box in synthesis and the kit's model in simulation.
cat > "$out/cells.v" << 'EOF'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
endmodule
EOF

# Each block is synthesized to generic flops with asynchronous reset, and every flop outside the
# synchronizer of the named input is moved to a second reset pin, which the testbench drives
# 2 ns before or after the first.
failed=()
for block in reg_file:request reg_port:acknowledge; do
  name=${block%%:*}
  sync=${block##*:}
  module=etowah_$name

  # SYNTHESIS
  timeout 600 yosys -q -l "$out/$name.synth.log" -p "
    read_verilog -lib $out/cells.v
    read_slang $root/rtl/etowah_sync_bit.sv $root/rtl/etowah_clock_gate.sv $root/rtl/$module.sv --top $module
    hierarchy -check -top $module
    chformal -remove
    synth -nofsm -top $module
    opt_clean -purge
    write_verilog -noexpr -noattr $out/$name.v" > /dev/null 2>&1 ||
    fail "Yosys could not synthesize $module, see $out/$name.synth.log"

  # RESET SPLIT
  python3 tests/reset_order/split_reset.py "$out/$name.v" "$out/$name.split.v" --module "$module" --sync "$sync" ||
    fail "no split netlist of $module"

  # SIMULATION
  timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s "${name}_tb" -o "$out/$name.vvp" -l "$SIMCELLS" \
    -l "$LIB/primitives.v" -l "$LIB/sky130_fd_sc_hd.v" "$out/$name.split.v" "tests/reset_order/${name}_tb.sv" \
    > "$out/$name.build.log" 2>&1 || fail "Icarus could not compile the netlist of $module, see $out/$name.build.log"
  log=$out/$name.log
  timeout 600 vvp -n "$out/$name.vvp" > "$log" 2>&1
  status=$?
  if [[ $status -eq 124 ]]; then
    failed+=("$name (time-out)")
  elif [[ $status -ne 0 ]] || grep -q "^RESET ORDER FAIL" "$log" || ! grep -q "^RESET ORDER PASS $name" "$log"; then
    grep -E "^reset_order: .* (changed|after|expected|did not|no |never|at the)" "$log" | head -12
    grep "^RESET ORDER" "$log"
    failed+=("$name")
  else
    grep "^RESET ORDER PASS" "$log"
  fi
done

seconds=$(( $(date +%s) - start ))
[[ ${#failed[@]} -eq 0 ]] || fail "a skewed reset changed a hold in ${failed[*]}, logs in $out"
echo "reset-order: PASS, read_data of the register file and the front end's hold keep their values under a reset skewed by 2 ns in either order, in $seconds s"
