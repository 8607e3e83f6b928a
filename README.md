# Etowah-TDI

Etowah-TDI is the time-delay-integration core of a 32-beamlet detector readout
chip for multi-beam wafer inspection. On every 75 MHz sample clock it takes 32
eight-bit ADC samples (eight rows by four columns), corrects each for gain and
offset, and adds the samples of each wafer point as the stage carries it under
the eight rows. A slip controller follows the stage position so that each row
is added exactly one row pitch after the one before. Four 11-bit column sums
leave the block on every valid cycle. The block is one flat level on sky130hd
with about 44,000 cells, nine 512x32 ring macros and one 1024x8 position macro.

![Placement density of the base revision (commit cd00642): nine ring macros in the north arm, the position macro in the west arm, the logic in the west arm, the gap above the inside corner and the channels, the notch at the south-east](runs/layout.png)

The design is **not signed off**, and neither revision has been routed yet.
The table gives the targets against what has been measured so far, with the
run that measured each figure. Records of the runs are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV | placed WNS +0.304 ns, TNS 0 at 13.333 ns (ideal clocks); -0.014 ns after the clock tree; not routed | `make place` and `make cts`, commit cd00642 |
| slip loop, pointer copies, read capture | 0.51 ns of placed slack each | 1.462, 9.099, 2.968 ns | `make place`, commit cd00642 |
| 78.0 MHz by ECO | 12.82 ns | not run | |
| latency | at most 8 cycles | 6 cycles | same run |
| throughput | one set per cycle | 100% | same run |
| cells | about 36,000 | 43,922 synthesized (33,795 at three columns), 49,669 placed at the 2320 um core | `make synth`, commit 36408e6; `make place`, commit 2383215 |
| utilization | 45% of the free area | 16.0% synthesized, 20.0% placed at the 2589 um core with 100 um channels; the 2320 um core (30.0%) did not route | `make floorplan` and `make check-floorplan`, commits 147615e and 2383215 |
| outline | near-square L, south-east fifth notched | core 2589.4 um square, notch 1480.3 x 905.8 um (20.0%) | `make floorplan`, commit 147615e |
| routing | no overflow, no violation | global route overflow 2,307; detailed route not finished | `flow/route.tcl`, commit cd00642 (runs/08) |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | `make test` (signoff --only lock,design,bench,coverage,mutants), commit 81d2022 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the four survivors change nothing at the ports (runs/10) | same run |
| static IR drop | at most 3% per rail | not run | |
| scan | eight chains on clk_smp, one on clk_reg | 613 to 614 flops on clk_smp, 51 on clk_reg; shift simulation passes from four start states | `make scan-shift` on the clock-tree database, commit cd00642 |
| reset state | no control output unknown after reset | passes (Icarus, all-X start, both start orders) | `make xcheck`, commit cd00642 |

What is open is listed in `signoff/pending`, with its figure and cause. The
RTL is not frozen yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated test cases, fault patches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | one Yosys or OpenROAD script per stage, driven by `flow/flow.mk` |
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
make gds         # clock tree, routing, fill and GDS
make signoff     # every stage to GDS, our own checks, then the sign-off command
```

Build output goes to `build/`. Each flow stage reruns only when the content of
its inputs changes.
