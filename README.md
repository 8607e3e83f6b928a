# Etowah-TDI

Etowah-TDI is the time-delay-integration core of a 32-beamlet detector readout
chip for multi-beam wafer inspection. On every 75 MHz sample clock it takes 32
eight-bit ADC samples (eight rows by four columns), corrects each for gain and
offset, and adds the samples of each wafer point as the stage carries it under
the eight rows. A slip controller follows the stage position so that each row
is added exactly one row pitch after the one before. Four 11-bit column sums
leave the block on every valid cycle. The block is one flat level on sky130hd
with about 44,000 cells, nine 512x32 ring macros and one 1024x8 position macro.

![Placement density of the base revision (commit 2383215): ring macros in the north arm, the logic gathered in the west arm and the gap above the inside corner, the notch at the south-east](runs/layout.png)

The design is **not signed off**. The table gives the targets against what has
been measured so far, with the run that measured each figure.

| target | specification | measured | run |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV | placed WNS +0.309 ns, TNS 0 at 13.333 ns (ideal clocks); not yet routed | `make place`, commit 2383215 |
| slip loop, pointer copies, read capture | 0.51 ns of placed slack each | 1.411, 9.467, 3.215 ns | `make place`, commit 2383215 |
| 78.0 MHz by ECO | 12.82 ns | not run | |
| latency | at most 8 cycles | 6 cycles | bench, commit f28d2e4 |
| throughput | one set per cycle | 100% | bench, commit f28d2e4 |
| cells | about 36,000 | 43,922 synthesized, 49,669 placed (33,795 synthesized at three columns) | `make synth` and `make place`, commit 2383215 |
| utilization | 45% of the free area | 30.0% synthesized, 35.0% placed (west arm 50.2%, north arm 21.8%); the macro stack sets the outline | `make floorplan` and `make check-floorplan`, commit 2383215 |
| outline | near-square L, south-east fifth notched | core 2320.2 x 2320.2 um, notch 1323.4 x 813.3 um (20.0%) | `make floorplan`, commit 2383215 |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff --only coverage,mutants`, commit f28d2e4 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | same run |
| static IR drop | at most 3% per rail | not run | |

What is open is listed in `signoff/pending`, with its figure and cause.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated test cases and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | one Yosys or OpenROAD script per stage, driven by `flow/flow.mk` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, records of the runs that decided something, the layout picture |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, the sky130A PDK in `$PDK_ROOT` with its SRAM macros,
and OpenROAD-flow-scripts in `$FLOW_HOME` (its sky130hd platform files are read
at run time). Sign-off is the machine's `signoff` command; only its verdict
SIGNOFF PASS counts as signed off.

## Use

```
make test        # what CI runs: model checks, bench, signoff function checks, flow to global placement
make bench       # the testbench on the RTL (ten runs, about 3 s)
make place       # synthesis, scan, floorplan, grid and placement
make signoff     # every stage to GDS, then the sign-off command and our own checks
```

Build output goes to `build/`. Each flow stage reruns only when the content of
its inputs changes.
