# Etowah-TDI

Etowah-TDI is the time-delay-integration core of a 32-beamlet detector readout
chip for multi-beam wafer inspection. On every 75 MHz sample clock it takes 32
eight-bit ADC samples (eight rows by four columns), corrects each for gain and
offset, and adds the samples of each wafer point as the stage carries it under
the eight rows. A slip controller follows the stage position so that each row
is added exactly one row pitch after the one before. Four 11-bit column sums
leave the block on every valid cycle. The block is one flat level on sky130hd
with about 44,000 cells, nine 512x32 ring macros and one 1024x8 position macro.

![Routed layout of the base revision at the sized outline, from the release 1.1 run (runs/27): nine ring macros in three columns in the north arm, the position macro in the west arm, the standard cells and their wires in the west arm and the channels, the notch at the south-east](runs/layout.png)

## Status

The block is built at the sized outline, the flow's default: a 2317.94 x
2371.84 um core, a die of 5,549,307 um2 and 27.9% utilization at synthesis
(`flow/floorplan_compact.tcl` with `flow/compact_apron.tcl`). In the release
1.1 run (runs/27) both revisions met every timing, electrical, clock, DRC,
LVS, routing, antenna, IR and power item of sign-off there, and the 78 MHz
revision also the frozen check. What stays open is the outline goal (die at
most 4,930,000 um2) and the utilization goal (45%). Those rows are in
`signoff/pending`, each with its figure and cause. The block is therefore not
signed off. Sign-off gives SIGNOFF OPEN, not SIGNOFF PASS, and the release bars
fail on the pending rows.

The figures come from `make signoff NUM_THREADS=8` at commit 980f522, in a
`build/` begun empty for the empty-build run of runs/26 and copied whole for
this run (runs/27). By content hash its stages through the reroute stage were
up to date; the close stage, the GDS and the 78 MHz ECO ran again. The close
stage wrote runs/26's database again, byte for byte.

| | base, 13.333 ns | 78 MHz revision, 12.82 ns |
|---|---|---|
| sign-off in `make signoff` (runs/27) | **SIGNOFF OPEN etowah_tdi: 30 passed; open: goals** | **SIGNOFF OPEN etowah_tdi_78: 31 passed; open: goals** |
| `signoff run ... --release` (runs/27) | SIGNOFF FAIL etowah_tdi: 30 passed; failed: goals | SIGNOFF FAIL etowah_tdi_78: 31 passed; failed: goals |
| setup (slow), hold (fast) | +0.312 ns, +0.028 ns | +0.236 ns, +0.028 ns |
| port skew `clk_smp`, clock pin slew | 0.394 ns (limit 0.5), 96 ps (limit 150) | 0.394 ns, 96 ps |
| worst slew, capacitance | 0.544 ns (limit 0.75), 24.24 fF (limit 27.56) | the same |
| IR drop, power | 0.035%, 113.8 mW (estimate) | 0.036%, 116.5 mW (estimate) |
| placed cells, cell area, wire | 54,554, 537,343 um2, 2.859 m | 54,557, 537,403 um2, 2.858 m |

The release section below names the pending rows that fail with `--release`.

The 2589.44 um floorplan of the earlier releases stays buildable with
`FLOW_SETTINGS=flow/settings.tcl FLOORPLAN_TCL=flow/floorplan.tcl`. Its
clean-checkout run of commit de506a6 (runs/19) gave SIGNOFF OPEN etowah_tdi,
30 passed, open: goals (die 6,762,080 um2). Before the outline goal was added,
the same layout gave SIGNOFF PASS (commit 4c9e763, runs/16).

How the sized outline was closed:

- **Outline.** Three layouts at 45% utilization overflowed global routing by
  141,140 to 172,338. No signal layer crosses a macro, so every net between
  the macro levels shares 381 tracks in the corridors and gaps (runs/17). The
  sized outline is the smallest box whose corridors and gaps carry those nets
  (runs/20, runs/21).
- **Routing.** The global route still overflows by 339 where the west and east
  gaps enter the first macro level. The detailed router resolves it, and the
  reroute stage clears the markers it leaves (53 on 5 nets in runs/26).
- **Close stage** (`make close`, `eco/rounds.tcl` at 13.333 ns). Each round is
  timed on sign-off's extraction, both modes at three corners. The repair
  then does what the paths and the placement call for (runs/22):
  - a delay cell in front of any port register whose clock arrives over
    0.4 ns early;
  - useful skew where the frozen 78 MHz tree needs it;
  - a `buf_4` in a repeater's freed room at each macro output near its
    capacitance limit;
  - drivers sized up for slew;
  - setup by sizing, hold by the resizer.

  Only changed nets are routed again. Registers and clock cells stay locked
  in legalization, and the stage keeps its best round. In runs/26 and runs/27
  it met every item in four rounds, with 115 instances touched.
- **78 MHz ECO** (`make eco78`, the same rounds at 12.82 ns on a copy of the
  routed base). It aims at 0.3 ns of setup, the margin that placement, the
  tree and global routing repair the base to, and stops when a repair changes
  no cell. It repairs slew and capacitance and ranks its rounds by them as
  the close stage does, but adds no clock delay cell, since the base's tree
  is frozen (runs/27).

Close-stage rounds of the base (`build/flow/close/rounds.rpt`, runs/26 and
runs/27, the same in both):

| round | setup WNS, ns | hold, ns | slew pins | capacitance pins | port skew, ns | touched in total | done |
|---|---|---|---|---|---|---|---|
| 0 | +0.019 | +0.028 | 24 | 7 | -0.846 | 0 | routed base |
| 1 | +0.312 | +0.015 | 24 | 0 | -0.394 | 16 | 2 clock delay cells, 7 macro output buffers, 7 repeaters sized down for their room |
| 2 | +0.312 | +0.028 | 4 | 1 | -0.394 | 107 | 14 drivers sized up, 74 neighbours moved, 4 antenna diodes |
| 3 | +0.312 | +0.028 | 6 | 0 | -0.394 | 109 | 1 macro output buffer, 1 repeater sized down |
| 4 | +0.312 | +0.028 | 0 | 0 | -0.394 | 115 | 4 drivers sized up, 26 neighbours moved; all met, kept |

ECO rounds of the 78 MHz revision (`build/eco78/rounds.rpt`, runs/27):

| round | setup WNS, ns | setup TNS, ns | hold, ns | slew pins | touched in round | touched in total | done |
|---|---|---|---|---|---|---|---|
| 0 | +0.147 | 0.000 | +0.028 | 0 | 0 | 0 | routed base |
| 1 | +0.259 | 0.000 | +0.028 | 2 | 16 | 16 | 7 cells resized, 9 moved, 37 nets routed again |
| 2 | +0.236 | 0.000 | +0.028 | 0 | 10 | 25 | `u_slip.g3134` sized up for slew, 6 neighbours moved, 3 antenna diodes, 15 nets routed again; the next repair changed nothing, round 2 kept |

No round had a capacitance pin over its limit, and the port skew stayed at
0.394 ns. Round 1 ranks below round 0 for its two slew pins. Round 2 has none
and more setup than round 0, so it was kept. 25 instances were touched, 0.05%
of the 54,564 counted (limit 2,728). Sign-off's frozen check passed 7 of 7
items (8 cells resized, 14 moved, 189 nets routed again by its count).

The paths left below 0.3 ns are recovery checks of the ring's sum registers,
behind a chain of about 40 reset repeaters that sizing did not improve
(runs/25). Round 2 lost 0.023 ns on them against round 1, in a gate and a
repeater that did not move; we read it as the coupling of a net routed again
beside them, which was not traced (runs/27).

The placement regions meant to put the lanes of rows 4 to 7 in the north arm
were never honoured, in any layout: no group was made (review finding F11).

**RTL freeze** is declared at commit 0664fe5, the first commit whose
clean-checkout `make signoff` ran through (runs/16). The RTL has not changed
since commit 36408e6. From here on an RTL change needs a reason from a report,
a review finding or a failing test.

## Release 1.1

Release 1.1 is tag `v1.1`. Over release 1.0 it changes the 78 MHz ECO: it
aims at 0.3 ns of setup and stops when a repair changes no cell (commit
901e3c4, runs/25), and it repairs and ranks slew and capacitance with the
clock tree frozen (commit 980f522, runs/27). The base revision's flow inputs
differ from release 1.0's only in the ECO files that the close stage shares
(`eco/rounds.tcl`, `eco/repair.tcl`, `eco/electrical.tcl`), and with either
commit the close stage wrote the same base database (runs/26, runs/27).

How the release was built:

- **runs/26.** `make signoff NUM_THREADS=8` ran in a clean clone with an empty
  `build/` and an empty `HOME`. The clone was made at the `v1.0` commit, and
  commits 901e3c4 and 08b31a8 were pulled in while global routing ran, before
  any stage whose inputs they change. The base came out SIGNOFF OPEN (30
  passed, open: goals). The 78 MHz ECO of that commit kept a round with two
  pins over the slew limit (0.869 ns against 0.75 on `u_slip.g3134`'s
  output), and its sign-off failed electrical.
- **runs/27.** A clean clone of commit 980f522, with a whole copy of runs/26's
  `build/`, ran `make signoff NUM_THREADS=8` with an empty `HOME`. The stages
  through the reroute stage were up to date by their content hashes; the
  close stage and everything after it ran again.
- At the tag, `make eco78-gds` in that clone found every stage up to date.

`make signoff NUM_THREADS=8` then ran in a clean clone of commit 980f522
with an empty `build/` and an empty `HOME`, with nothing pulled in (runs/28).
It gave **SIGNOFF OPEN etowah_tdi: 30 passed; open: goals** and **SIGNOFF
OPEN etowah_tdi_78: 31 passed; open: goals**, and its record checks passed
against the figures of runs/27 stated here. Its layouts are not runs/27's.
Its route stage gave runs/24's database byte for byte, where runs/26's had
parted from it by one route guide, so the route stage is not repeatable from
run to run at the same inputs and thread count. The base of runs/28 is
runs/24's database (setup +0.311 ns, hold +0.028 ns, 54,551 cells). Its
78 MHz ECO touched 24 instances and reached +0.265 ns (hold +0.028 ns).
The views, tables and `--release` verdicts are runs/27's.

| revision | `make signoff` (runs/27) | `signoff run ... --release` on the same databases |
|---|---|---|
| base, 13.333 ns | **SIGNOFF OPEN etowah_tdi: 30 passed; open: goals** | **SIGNOFF FAIL etowah_tdi: 30 passed; failed: goals** (die_area_um2 5,549,307 against 4,930,000) |
| 78 MHz, 12.82 ns | **SIGNOFF OPEN etowah_tdi_78: 31 passed; open: goals** | **SIGNOFF FAIL etowah_tdi_78: 31 passed; failed: goals** (die_area_um2 as in the base) |

Without `--release`, both verdicts are SIGNOFF OPEN: every failed item is on
the pending list. With `--release`, nothing may be open, so the pending rows
fail:

| pending row | figure | cause |
|---|---|---|
| `etowah_tdi:goals:die_area_um2` | 5,549,307 um2 against at most 4,930,000 | The tracks between the macro levels set the box, not the cells. No signal layer crosses a macro, so every net between the levels shares the corridors and gaps. Three layouts at the goal overflowed global routing by 141,140 to 172,338 (runs/17); the sized outline is the smallest box that routed (runs/20, runs/21) |
| `etowah_tdi_78:goals:die_area_um2` | the same | the 78 MHz revision keeps the base floorplan |
| `utilization` | 27.9% of the free area at synthesis against 45% (34.6% placed) | the same cause |

The ECO round table of the 78 MHz revision is in Status above.

## Release 1.0

Release 1.0 is tag `v1.0`. Its flow inputs equal those of the commits that
built the layout of runs/23 and runs/24: 3a16e1d with 80099b2, 7745a30 and
955f172.
The `--release` runs below ran at commit 5f48b4a. That commit and the later
ones up to the tag add the recorded figures, records, tables and notes, and
the `sram-paths` report. The `build/` of that run was not empty for these
commits. Its stages through the reroute stage were made for commit 3a16e1d
and were found up to date by their content hashes. A `make signoff` in an
empty `build/` at the same flow inputs gave the run's logs through the
reroute stage and its first three close rounds. It was then stopped at the
session's end, so it has no verdict (runs/24). Commit 901e3c4, after the
tag, changed the 78 MHz ECO (runs/25). The verdicts below are release 1.0's.

| revision | `signoff run ... --release` at 5f48b4a, on the run's databases |
|---|---|
| base, 13.333 ns | **SIGNOFF FAIL etowah_tdi: 30 passed; failed: goals** (die_area_um2 5,549,307 against 4,930,000) |
| 78 MHz, 12.82 ns | **SIGNOFF FAIL etowah_tdi_78: 30 passed; failed: frozen, goals** (frozen: the tool row below; die_area_um2 as in the base) |

Without `--release`, both verdicts are SIGNOFF OPEN: every failed item is on
the pending list. With `--release`, nothing may be open, so the pending rows
fail:

| pending row | figure | cause |
|---|---|---|
| `etowah_tdi:goals:die_area_um2` | 5,549,307 um2 against at most 4,930,000 | The tracks between the macro levels set the box, not the cells. No signal layer crosses a macro, so every net between the levels shares the corridors and gaps. Three layouts at the goal overflowed global routing by 141,140 to 172,338 (runs/17); the sized outline is the smallest box that routed (runs/20, runs/21) |
| `etowah_tdi_78:goals:die_area_um2` | the same | the 78 MHz revision keeps the base floorplan |
| `utilization` | 27.9% of the free area at synthesis against 45% (34.6% placed) | the same cause |
| `etowah_tdi_78:frozen` | `tool:` the frozen check stops with "frozen.start is the final layout itself" | The ECO met 12.82 ns in its round 0 (+0.143 ns) and changed nothing, so the 78 MHz database is the base's. Standing in: the ECO stage compares every instance's master and place with the base and records 0 touched instances. On a probe ECO database with 6 cells resized and 8 moved, the check passed 7 of 7 (runs/24) |

Its 78 MHz ECO aimed at 0.05 ns of setup; round 0 of the routed base read
+0.143 ns and +0.028 ns of hold at 12.82 ns, so it touched no instance
(runs/24).

## Targets

The table gives each target against the latest measured figure, with the run
that measured it. Records of the runs are in `runs/`. Open items are in
`signoff/pending`, with their figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV; hold at ff | setup +0.312 ns, hold +0.028 ns; every setup, hold, recovery and removal item met in both modes at all corners | `make signoff` in the release 1.1 run (runs/27) |
| 78.0 MHz by ECO | 12.82 ns, at most 5% of instances touched | setup +0.236 ns, hold +0.028 ns at 12.82 ns; every slack and electrical item met; 25 instances touched (0.05%); frozen check passed | same run |
| latency | at most 8 cycles | 6 cycles | bench in the same run |
| throughput | one set per cycle | 100% | same run |
| cells | about 36,000 | 43,912 synthesized; 54,554 placed (sign-off's placed-cell figure) | same run |
| outline | near-square L, south-east fifth notched; die at most 4,930,000 um2 | core 2317.94 x 2371.84 um, notch a fifth of the box; die 2328.98 x 2382.72 um, 5,549,307 um2; **missed** | same run; attempts in runs/17, runs/20 |
| utilization | 45% of the free area | 27.9% synthesized, 34.6% placed; **missed** | `make check-floorplan` in the same run; runs/17, runs/20 |
| routing | no overflow, no violation | no router marker, routing check passed. The global route overflows by 339, which detailed routing resolves | same run |
| antennas | none | none | same run |
| slew and capacitance | Liberty and 0.75 ns | every pin met; worst slew 0.544 ns at the slow corner (an SRAM address pin), worst macro output 24.24 fF of 27.56 | same run |
| clocks | port registers within 0.5 ns of the mean; clock pins 150 ps at typical | met; `clk_smp` port skew 0.394 ns, worst clock pin 96 ps | same run |
| static IR drop | at most 3% per rail | 0.035% | same run |
| power | | 113.8 mW (68.9 mW in the macros), estimate (typical-only SRAM views) | same run |
| DRC, LVS | clean | clean | same run |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | same run |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; no port or bench test can see the survivors (runs/10) | same run |
| scan | eight chains on clk_smp, one on clk_reg | 9 chains over 4,954 scan flops traced; shift simulation passes through all nine chains | `make scan-shift` in the same run |
| scan inputs in functional mode | setup false from scan_in (constraints/func_scan.sdc) | proven on both final netlists: the nine scan inputs reach only SCD pins, which ignore them with scan_en low | `make scan-inputs` on both databases in the same run |
| reset state | no control output unknown after reset | passes (Icarus, all-X start, both start orders) | `make xcheck` in the same run |
| flow against sign-off timing | | the close stage's last round and the ECO's kept round read the same setup and hold as sign-off (+0.312 / +0.028 ns; +0.236 / +0.028 ns at 12.82 ns) | runs/27; runs/18 |

## Views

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
