# Etowah-TDI

Etowah-TDI is the time-delay-integration core of a 32-beamlet detector readout
chip for multi-beam wafer inspection. On every 75 MHz sample clock it takes 32
eight-bit ADC samples (eight rows by four columns), corrects each for gain and
offset, and adds the samples of each wafer point as the stage carries it under
the eight rows. A slip controller follows the stage position so that each row
is added exactly one row pitch after the one before. Four 11-bit column sums
leave the block on every valid cycle. The block is one flat level on sky130hd
with about 44,000 cells, nine 512x32 ring macros and one 1024x8 position macro.

![Placement density of the base revision (commit 6c0b518): nine ring macros in the north arm with 50 um corridors at the west and east edges, the position macro in the west arm, the logic in the west arm, the gap above the inside corner and the channels, the notch at the south-east](runs/layout.png)

The design is **not signed off**. The base revision is routed to GDS and has
been through the whole sign-off run three times. The last database (commit
e228da1), judged again with the pending list brought up to date, gave
SIGNOFF OPEN: 28 checks passed, and slack (one path), clocks and electrical
stay open. The 78 MHz
revision has not been run to the end. The table gives the targets against the latest measured figures, with
the run that measured each. Records of the runs are in `runs/`, and what is
open is in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV; hold at ff | setup -0.176 ns on one path (scan_in[5] to a scan input), every other setup, hold, recovery and removal item met (hold +0.020 ns) | `signoff run` on the routed database of commit e228da1 (runs/13) |
| 78.0 MHz by ECO | 12.82 ns, at most 5% of instances touched | not run to the end; from -1.341 ns (24 endpoints) one round reached -0.170 ns setup and -0.177 ns hold with 1,270 instances touched, and stopped in its placement check | `make eco78` on the base of commit e228da1 (runs/14) |
| latency | at most 8 cycles | 6 cycles | bench in `signoff run`, commit e228da1 |
| throughput | one set per cycle | 100% | same run |
| cells | about 36,000 | 43,912 synthesized (sign-off size check), 57,251 placed with buffers and diodes, without taps and fill | `signoff run`, commit 9830b05 (runs/12) |
| utilization | 45% of the free area | 16.0% synthesized, 19.9% placed (west arm 30.6%, north arm 14.3%) | `make check-floorplan` in CI, commit d630c63 |
| outline | near-square L, south-east fifth notched | core 2589.44 um square, notch 1480.28 x 905.76 um (20.0%); die 2600.48 x 2600.32 um, bounding box 6,762,080 um2 | `signoff run`, commit 9830b05 |
| routing | no overflow, no violation | global-route overflow 0, no router marker, routing check passed | `signoff run`, commit e228da1 |
| antennas | none | none | `signoff run`, commit e228da1 |
| slew and capacitance | Liberty and 0.75 ns | 90 pins of the test_mode net at 1.236 ns at the slow corner; capacitance met | `signoff run`, commit e228da1 |
| clocks | port registers within 0.5 ns of their mean; clock pins 150 ps at typical | 0.579 ns (27 of 348 over); 335 ps on 234 of 4,954 pins | same run |
| static IR drop | at most 3% per rail | 0.034% on commit 9830b05, passed on commit e228da1, fed at the met5 pins | `signoff run` (runs/12, runs/13) |
| power | | 110.3 mW (about 69 mW in the macros), estimate (typical-only SRAM views) | `signoff run`, commit e228da1 |
| DRC, LVS | clean | clean | `signoff run`, commit e228da1 (runs/13) |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff run`, commit e228da1 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the survivors change nothing at the ports (runs/10) | same run |
| scan | eight chains on clk_smp, one on clk_reg | 613 to 614 flops (610 in one) on clk_smp, 51 on clk_reg; shift simulation passes from four start states | `make scan-shift` on the final database of commit e228da1 |
| reset state | no control output unknown after reset | passes (Icarus, all-X start, both start orders) | `make xcheck`, commit 07df899 |

The RTL has not changed since commit 36408e6, and none of the sign-off
failures calls for an RTL change. RTL freeze is declared once `make signoff`
has run from a clean checkout, which has not happened yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated test cases, fault patches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | one Yosys or OpenROAD script per stage, driven by `flow/flow.mk` |
| `eco/` | the timing ECO that derives the 78 MHz revision from the routed base |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, records of the runs that decided something, the layout picture |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog
13, KLayout, Magic and Netgen, the sky130A PDK in `$PDK_ROOT` with its SRAM
macros, and OpenROAD-flow-scripts in `$FLOW_HOME` (its sky130hd platform files
are read at run time). Sign-off is the machine's `signoff` command; only its
verdict SIGNOFF PASS counts as signed off.

## Use

```
make test        # what CI runs: model checks, bench, sign-off function checks, flow to global placement
make bench       # the testbench on the RTL (ten runs, about 3 s)
make place       # synthesis, scan, floorplan, grid and placement
make grt         # clock tree and global routing
make gds         # detailed routing with antenna and post-route repair, fill and GDS
make views       # abstract, timing models and parasitics per corner, netlist and SDC
make eco78       # timing ECO rounds at 78 MHz on the routed base database
make signoff     # every stage to GDS, our own checks, then the sign-off command
```

Build output goes to `build/`. Each flow stage reruns only when the content of
its inputs changes.
