# Etowah-TDI

Etowah-TDI is the time-delay-integration core of a 32-beamlet detector readout
chip for multi-beam wafer inspection. On every 75 MHz sample clock it takes 32
eight-bit ADC samples (eight rows by four columns), corrects each for gain and
offset, and adds the samples of each wafer point as the stage carries it under
the eight rows. A slip controller follows the stage position so that each row
is added exactly one row pitch after the one before. Four 11-bit column sums
leave the block on every valid cycle. The block is one flat level on sky130hd
with about 44,000 cells, nine 512x32 ring macros and one 1024x8 position macro.

![Routed layout of the base revision from the release run of commit de506a6 (runs/19): nine ring macros in three columns in the north arm, the position macro in the west arm, the standard cells and their wires in the west arm and the channels, the notch at the south-east](runs/layout.png)

The flow's default is now the sized outline (`flow/floorplan_compact.tcl`
with `flow/compact_apron.tcl`, since commit 1bf21d1): a 2317.94 x 2371.84 um
core, a die of 5,549,307 um2 against the goal of at most 4,930,000 um2, and
27.9% utilization at synthesis against 45%. The outline goal and the
utilization stay open in `signoff/pending` with their cause.

Its first sign-off (`make signoff` on a clean clone of commit f229970;
runs/21) gave **SIGNOFF FAIL etowah_tdi: 26 passed; failed: slack, clocks,
electrical, record; open: goals**: setup missed by 0.020 ns on the slip loop,
the `sum_valid` register's clock arrived 0.846 ns before the mean, 24 pins
broke the slew limit (worst 1.413 ns) and 6 the capacitance limit on the
read-data nets of ring macro 6, and the recorded figures were the 2589.44 um
floorplan's. DRC, LVS, routing, antennas, IR drop and power passed.

The close stage (`make close`, between the reroute and finish stages;
`eco/rounds.tcl` at 13.333 ns) was written for those four items and tried on
that run's databases (runs/22). Each round times the layout as sign-off does
and repairs on that extraction: a delay cell in front of a port register's
clock pin when it arrives over 0.4 ns early, delay cells at a register off
the port paths whose setup slack is under 0.6 ns (the slip loop's `gap_e1`,
for the 78 MHz revision's frozen tree), a buffer in a repeater's freed room at
each macro output over 97% of its capacitance limit, and drivers sized to
slew / 0.6 of their drive, with the cells beside them free to shift. A whole
run of the stage on those databases (runs/22, A8) met every item of the stage
in three rounds: setup +0.311 ns, hold +0.028 ns, no slew or capacitance pin,
port skew 0.395 ns, 103 instances touched. Sign-off of that result (GDS and
folder set up by hand) gave SIGNOFF FAIL, 27 passed, on one macro pin 0.02 fF
over its capacitance limit, which the stage then counted as met and now holds
3% under, on the recorded figures, and on the run-time LEF copies missing from
that folder; slack, clocks, slew, DRC, LVS, routing, antennas, IR and power
passed. One more round with that margin (A9) and the same hand set-up gave
**SIGNOFF FAIL etowah_tdi: 29 passed; failed: record; open: goals**: setup
+0.311 ns, hold +0.028 ns, port skew 0.395 ns, worst slew 0.544 ns, worst
macro pin 26.7 fF, IR drop 0.035%, power 113.8 mW, DRC and LVS clean. Those
databases were made by hand at 4 threads and are not a release. On an earlier
try's result the 78 MHz ECO read +0.140 ns at 12.82 ns in its round 0 and
touched nothing. The clean-checkout run with the close stage (runs/23)
reproduced the first run through the reroute stage and ran the close stage's
four rounds to GDS: setup +0.311 ns, hold +0.028 ns, port skew 0.395 ns and no
capacitance pin, but 18 slew pins after round 4, whose legalization window let
registers move and so routed a clock leaf net of ring bank 6 again (1.07 ns at
six clock pins). It has no sign-off verdict.

The signed-off layout is still the 2589.44 um floorplan of the release run of
commit de506a6 (8 threads, 103 minutes, exit 0; runs/19): **SIGNOFF OPEN
etowah_tdi: 30 passed; open: goals**, with the die at 6,762,080 um2 and 16.0%
utilization; the same layout gave SIGNOFF PASS in the release run of commit
4c9e763, before the outline goal was added (runs/16). That floorplan is built
with `FLOW_SETTINGS=flow/settings.tcl FLOORPLAN_TCL=flow/floorplan.tcl`. Its
78 MHz revision is **not signed off**: SIGNOFF OPEN etowah_tdi_78, 30 passed,
open: frozen and goals; every slack, clock, electrical, DRC and LVS item is
met at 12.82 ns (setup +0.337 ns), its ECO found nothing to repair, and the
frozen check stops on a layout compared with itself (a `tool:` row in
`signoff/pending`).

The outline goal was tried in three layouts at 45% and in sized outlines
(runs/17, runs/20, runs/21). At 45% global routing overflowed by 141,140 to
172,338: no signal layer crosses a macro, so every net between the macro
levels shares 381 tracks in the corridors and gaps, and 428 to 484 nets
crossed the first level. The sized outline's global route still overflows by
339 where the west and east gaps enter the first macro level; the detailed
router resolves it, and the reroute stage clears the 51 markers left on one
net across ring macro 0's corner (runs/21). The placement regions that were
to put the lanes of rows 4 to 7 in the north arm were never honoured, in any
layout (no group; review finding F11).

**RTL freeze** is declared at commit 0664fe5, the first commit whose
clean-checkout `make signoff` ran through (runs/16). The RTL has not changed since commit
36408e6. From here on an RTL change needs a reason from a report, a review
finding or a failing test.

The table gives the targets against the latest measured figures, with the run
that measured each. Records of the runs are in `runs/`, and what is open is in
`signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV; hold at ff | setup +0.559 ns, hold +0.028 ns; every setup, hold, recovery and removal item met in both modes at all corners | `make signoff` on a clean checkout of commit de506a6 (runs/19) |
| 78.0 MHz by ECO | 12.82 ns, at most 5% of instances touched | setup +0.337 ns, hold +0.028 ns at 12.82 ns, every slack item met, power 114.8 mW, IR 0.035%; SIGNOFF OPEN (frozen: tool row; goals). ECO round 0 read +0.337 / +0.028 ns, equal to sign-off, and touched 0 instances | the same run (runs/19); rounds below |
| latency | at most 8 cycles | 6 cycles | bench in the same run |
| throughput | one set per cycle | 100% | same run |
| cells | about 36,000 | 43,922 synthesized | same run |
| outline | near-square L, south-east fifth notched; die at most 4,930,000 um2 | core 2589.44 um square, notch 1480.28 x 905.76 um (20.0%); die 2600.48 x 2600.32 um, 6,762,080 um2; **missed** | same run; attempts in runs/17 |
| utilization | 45% of the free area | 16.0% synthesized; 20.4% placed (west arm 31.2%, north arm 14.8%); **missed**. Best sized outline so far: 27.9% synthesized, 34.6% placed, routed to GDS but not signed off (setup -0.020 ns, port skew, slew and capacitance) | `make check-floorplan` in the same run; runs/17, runs/20; sized outline: `make signoff` on a clean clone of commit f229970 (runs/21) |
| routing | no overflow, no violation | global-route overflow 0, no router marker, routing check passed | same run |
| antennas | none | none | same run |
| slew and capacitance | Liberty and 0.75 ns | every pin met; worst slew 0.708 ns at the slow corner (an SRAM address pin); 14 repeaters on routed wires and 30 hold buffers after routing | same run |
| clocks | port registers within 0.5 ns of the mean; clock pins 150 ps at typical | met; worst clock pin 119 ps | same run |
| static IR drop | at most 3% per rail | 0.034% | same run |
| power | | 112.1 mW (68.9 mW in the macros), estimate (typical-only SRAM views) | same run |
| DRC, LVS | clean | clean | same run |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same run |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; no port or bench test can see the survivors (runs/10) | same run |
| scan | eight chains on clk_smp, one on clk_reg | shift simulation passes through all nine chains from four start states | `make scan-shift` in the same run |
| scan inputs in functional mode | setup false from scan_in (constraints/func_scan.sdc) | proven on the final netlist: the nine scan inputs reach only SCD pins, which ignore them with scan_en low | `make scan-inputs` on both final databases of the same run |
| reset state | no control output unknown after reset | passes (Icarus, all-X start, both start orders) | `make xcheck` in the same run |
| flow against sign-off timing | | the ECO's timing equals sign-off's at every mode and corner on the release database of commit 0664fe5; the routing stage within 2 ps | runs/18 |

ECO rounds of the 78 MHz revision in the release run of commit de506a6
(`build/eco78/rounds.rpt`):

| round | setup WNS, ns | setup TNS, ns | hold, ns | touched in round | touched in total | done |
|---|---|---|---|---|---|---|
| 0 | +0.337 | 0.000 | +0.028 | 0 | 0 | routed base, unchanged |

The hand-off views (`make views`, `make views78`) are built at the slow,
typical and fast corners, each in a session of its own, and read back by
OpenSTA, OpenROAD and KLayout (`make views-check`, `make views78-check`).
Every slow and fast figure on a path through an SRAM, the power and the IR
drop rest on the SRAMs' typical-only Liberty views and are estimates. The
integration notes for the chip team are in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated test cases, fault patches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | one Yosys or OpenROAD script per stage, driven by `flow/flow.mk` |
| `eco/` | the ECO rounds: the base's close stage and the timing ECO that derives the 78 MHz revision from the routed base |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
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
make gds         # detailed routing with antenna and post-route repair, marker nets routed again,
                 # the close stage (sign-off's timing, slew, capacitance and port-register clocks
                 # repaired in rounds), fill and GDS
make views       # abstract, timing models and parasitics per corner, netlist and SDC (views78 for 78 MHz)
make views-check # read each view back with the tool that consumes it
make eco78       # timing ECO rounds at 78 MHz on the routed base database
make scan-inputs # proof behind the functional-mode setup exception on scan_in (SCAN_ODB=...)
make signoff     # every stage to GDS, our own checks, then the sign-off command
```

Build output goes to `build/`. Each flow stage reruns only when the content of
its inputs changes. The flow builds the sized outline
(`flow/floorplan_compact.tcl` with `flow/compact_apron.tcl`); the signed-off
2589.44 um floorplan of the earlier releases is built with
`FLOW_SETTINGS=flow/settings.tcl FLOORPLAN_TCL=flow/floorplan.tcl` on the make
command line.
