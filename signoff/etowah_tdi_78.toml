include = "signoff/etowah_tdi_78.limits.toml"
name = "etowah_tdi_78"
design = "design.json"
# About 50,000 cells and ten macros: every tool gets three times its usual time.
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/synth.v"
odb = "build/eco78/final.odb"
gds = "build/eco78/final.gds"

# FROZEN BASE
# Timing ECO rounds on the routed base revision: cells may be resized, added or moved, and
# nothing else changes.
[frozen]
start = "$flow/final/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5"]

# MODES
[[mode]]
name = "func"
# Setup from the scan inputs is false with scan_en low (constraints/func_scan.sdc).
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]
vars = { CLK_SMP_PERIOD = "12.82" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# The workload runs the sample clock at the revision's period.
[power]
workload = "test=workload +period_ns=12.82"

# MACROS
# The layout was made with run-time copies of the kit's LEFs that give each input pin an
# antenna gate area (flow/flow.mk).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$flow/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["u_ring.gen_bank*.u_mem.u_macro/addr0*", "u_ring.gen_bank*.u_mem.u_macro/addr1*",
        "u_ring.gen_bank*.u_mem.u_macro/wmask0*", "u_slip.u_pos_mem.u_macro/addr0*",
        "u_slip.u_pos_mem.u_macro/addr1*", "u_slip.u_pos_mem.u_macro/wmask0*"]
reason = "the SRAMs' 0.04 ns limit on address and mask pins is met by no cell at the slow corner; their setup and hold tables do not depend on slew, and the SDC holds these pins to 0.75 ns"

# SCAN
# In functional mode the chain ends still drive scan_out and scan_in still reaches the scan
# flops, so they keep the tester's 10 ns budget of the shift mode. Setup from scan_in is false
# there (scan_en low, proven on the netlist by make scan-inputs); hold stays.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "request level of the register port, into clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge"]
reason = "acknowledge level of the register file, back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_address", "u_reg_port.hold_write", "u_reg_port.hold_wdata"]
reason = "held by the front end for the whole handshake and read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "held by the register file from its acknowledge to its next access, and loaded by the front end when the synchronized acknowledge rises"

# FAULTS
# Each removes the fix of one design-review finding; the bench must catch it.
[[fault]]
patch = "tests/faults/dr14_stale_stream.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr15_no_rate_check.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr17_pitch_without_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr18_long_at_496.patch"
fails = "bench"
