# Etowah-TDI

Etowah-TDI is the time-delay-integration core of a 32-beamlet detector readout
chip for multi-beam wafer inspection. On every 75 MHz sample clock it takes 32
eight-bit ADC samples (eight rows by four columns), corrects each for gain and
offset, and adds the samples of each wafer point as the stage carries it under
the eight rows. A slip controller follows the stage position so that each row
is added exactly one row pitch after the one before. Four 11-bit column sums
leave the block on every valid cycle. The block is one flat level on sky130hd
with about 44,000 cells, nine 512x32 ring macros and one 1024x8 position macro.

![Placement density of the base revision (placement stage in use since commit aaa874d): nine ring macros in the north arm with 50 um corridors at the west and east edges, the position macro in the west arm, the logic in the west arm, the gap above the inside corner and the channels, the notch at the south-east](runs/layout.png)

The design is **not signed off**. The last whole run of the flow (commit
5c25b37, `make gds FLOW_OUT=build/flow3`, 8 threads) was judged by
`signoff run signoff/etowah_tdi.toml -D flow=build/flow3 -j 7 --record`:
every check passes except electrical, where 17 pins of long data nets reach
0.831 ns of slew at the slow corner against 0.75 ns. Every setup, hold,
recovery and removal item is met in both modes at all three corners, and so
are the clock checks. Run again with the pending list brought up to date
(`build/signoff/b9b`), the verdict is SIGNOFF OPEN: 29 passed, electrical
open. The 78 MHz revision derived from it by `make eco78` needed no change
(setup +0.463 ns at 12.82 ns on the ECO's extraction); its sign-off gave
SIGNOFF OPEN, 29 passed: it shares the base's open slew item, and the frozen
check cannot compare a layout with itself (a `tool:` row in
`signoff/pending`).
The table gives the targets against the latest measured figures, with the run
that measured each. Records of the runs are in `runs/`, and what is open is in
`signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV; hold at ff | setup +0.559 ns, hold +0.023 ns; every setup, hold, recovery and removal item met in both modes at all corners | `signoff run` on the routed database of commit 5c25b37 (runs/15) |
| 78.0 MHz by ECO | 12.82 ns, at most 5% of instances touched | sign-off at 12.82 ns: setup +0.335 ns, hold +0.023 ns, every slack item met, power 114.7 mW, IR 0.035%; SIGNOFF OPEN (frozen: tool row; electrical: the base's 17 pins). The ECO found nothing to repair on this base (0 instances touched); on the f574443 base one round took setup from -0.024 to +0.052 ns with one instance resized, and frozen passed there | `signoff run signoff/etowah_tdi_78.toml` on the revision of commit 5c25b37 (runs/14) |
| latency | at most 8 cycles | 6 cycles | bench in `signoff run`, commit 5c25b37 |
| throughput | one set per cycle | 100% | same run |
| cells | about 36,000 | 43,912 synthesized (sign-off size check) | same run |
| utilization | 45% of the free area | 16.0% synthesized; 20.4% placed (west arm 31.2%, north arm 14.8%) | `make check-floorplan` in CI and on the placed database of commit 5c25b37 |
| outline | near-square L, south-east fifth notched | core 2589.44 um square, notch 1480.28 x 905.76 um (20.0%); die 2600.48 x 2600.32 um, bounding box 6,762,080 um2 | `signoff run`, commit 5c25b37 |
| routing | no overflow, no violation | global-route overflow 0, no router marker, routing check passed | same run |
| antennas | none | none | same run |
| slew and capacitance | Liberty and 0.75 ns | 17 pins of long data nets at up to 0.831 ns at the slow corner; capacitance and fanout met | same run |
| clocks | port registers within 0.5 ns of the mean; clock pins 150 ps at typical | 0.295 ns (slow corner, none over); worst clock pin 119 ps | same run |
| static IR drop | at most 3% per rail | 0.034% | same run |
| power | | 112.1 mW (about 69 mW in the macros), estimate (typical-only SRAM views) | same run |
| DRC, LVS | clean | clean | same run |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same run |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the survivors change nothing at the ports (runs/10) | same run |
| scan | eight chains on clk_smp, one on clk_reg | 613 to 614 flops (610 in one) on clk_smp, 51 on clk_reg; shift simulation passes from four start states | `make scan-shift` on the final database of commit 5c25b37 |
| scan inputs in functional mode | setup false from scan_in (constraints/func_scan.sdc) | proven on the final netlist: the nine scan inputs reach only SCD pins, which ignore them with scan_en low | `make scan-inputs` on the final databases of commit 5c25b37 |
| reset state | no control output unknown after reset | passes (Icarus, all-X start, both start orders) | `make xcheck`, commit 5c25b37 |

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
make scan-inputs # proof behind the functional-mode setup exception on scan_in (SCAN_ODB=...)
make signoff     # every stage to GDS, our own checks, then the sign-off command
```

Build output goes to `build/`. Each flow stage reruns only when the content of
its inputs changes.
