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

The base revision (75 MHz) is **signed off**: `make signoff` on a clean
checkout of commit 4c9e763 (empty `build/`, 8 threads, 91 minutes, exit 0;
runs/16) rebuilt every stage from synthesis to GDS, ran our own checks and
the sign-off command, which gave **SIGNOFF PASS etowah_tdi: 31 passed**. An
earlier clean-checkout run of commit 0664fe5 built the same layout (same
figures throughout); its verdict was SIGNOFF FAIL only because the pending
list then still held a slew row that nothing failed under, and judged again
with the list of commit b82a9e9 it gave SIGNOFF PASS. One target of the
specification is missed and is not judged by the command: utilization
(16.0% against 45%, row `utilization` in `signoff/pending`).

The 78 MHz revision is **not signed off**: SIGNOFF OPEN, 31 passed, every
slack, clock, electrical, DRC and LVS item met at 12.82 ns (setup
+0.337 ns). `make eco78` found nothing to repair on this base (setup
+0.106 ns at 12.82 ns on its own extraction, over its +0.05 ns bar), so the
revision is the base layout, and the frozen check stops on a layout compared
with itself (a `tool:` row in `signoff/pending`, tried again with signoff
1.6d).

**RTL freeze** is declared at commit 0664fe5, the first commit whose
clean-checkout `make signoff` ran through (runs/16). The RTL has not changed since commit
36408e6. From here on an RTL change needs a reason from a report, a review
finding or a failing test.

The table gives the targets against the latest measured figures, with the run
that measured each. Records of the runs are in `runs/`, and what is open is in
`signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV; hold at ff | setup +0.559 ns, hold +0.025 ns; every setup, hold, recovery and removal item met in both modes at all corners | `make signoff` on a clean checkout of commit 4c9e763 (runs/16) |
| 78.0 MHz by ECO | 12.82 ns, at most 5% of instances touched | setup +0.337 ns, hold +0.025 ns at 12.82 ns, every slack item met, power 114.8 mW, IR 0.035%; SIGNOFF OPEN (frozen: tool row). 0 instances touched on this base; on the f574443 base one ECO round took setup from -0.024 to +0.052 ns with one instance resized, and frozen passed there (runs/15) | the same `make signoff` run (runs/16) |
| latency | at most 8 cycles | 6 cycles | bench in the same base run |
| throughput | one set per cycle | 100% | same run |
| cells | about 36,000 | 43,912 synthesized (sign-off size check) | same run |
| utilization | 45% of the free area | 16.0% synthesized; 20.4% placed (west arm 31.2%, north arm 14.8%); missed, see below | `make check-floorplan` in the release run |
| outline | near-square L, south-east fifth notched | core 2589.44 um square, notch 1480.28 x 905.76 um (20.0%); die 2600.48 x 2600.32 um, bounding box 6,762,080 um2 | base run (runs/16) |
| routing | no overflow, no violation | global-route overflow 0, no router marker, routing check passed | same run |
| antennas | none | none | same run |
| slew and capacitance | Liberty and 0.75 ns | every pin met; worst slew 0.708 ns at the slow corner (an SRAM address pin); 14 repeaters on routed wires and 30 hold buffers after routing | same run; `build/flow/route/timing.rpt` of the release run |
| clocks | port registers within 0.5 ns of the mean; clock pins 150 ps at typical | 0.303 ns (slow corner, none over); worst clock pin 119 ps | same run |
| static IR drop | at most 3% per rail | 0.034% | same run |
| power | | 112.1 mW (about 69 mW in the macros), estimate (typical-only SRAM views) | same run |
| DRC, LVS | clean | clean | same run |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same run |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the survivors change nothing at the ports (runs/10) | same run |
| scan | eight chains on clk_smp, one on clk_reg | 613 to 614 flops (610 in one) on clk_smp, 51 on clk_reg; shift simulation passes from four start states | `make scan-shift` in the release run |
| scan inputs in functional mode | setup false from scan_in (constraints/func_scan.sdc) | proven on the final netlist: the nine scan inputs reach only SCD pins, which ignore them with scan_en low | `make scan-inputs` on both final databases of the release run |
| reset state | no control output unknown after reset | passes (Icarus, all-X start, both start orders) | `make xcheck` in the release run |

Utilization stays pending after three layouts: the 2320 um core at 30%
(global-route overflow 40,844, runs/06 and 07), wider channels (runs/08) and
edge corridors beside the macros (runs/11). The ten macros with 100 um
channels between them and 50 um pin corridors at the core edge set the
outline; the logic fills 20.4% of the free area once placed. A smaller core
would need the macros' side pins reachable without the corridors.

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
