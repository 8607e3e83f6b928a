# Etowah-TDI

Etowah-TDI is the time-delay-integration core of a 32-beamlet detector readout
chip for multi-beam wafer inspection. On every 75 MHz sample clock it takes 32
eight-bit ADC samples (eight rows by four columns), corrects each for gain and
offset, and adds the samples of each wafer point as the stage carries it under
the eight rows. A slip controller follows the stage position so that each row
is added exactly one row pitch after the one before. Four 11-bit column sums
leave the block on every valid cycle. The block is one flat level on sky130hd
with about 44,000 cells at synthesis, nine 512x32 ring macros and one 1024x8
position macro. A 78 MHz revision is made from the routed base by a timing ECO.

![Routed layout of the base revision at the sized outline, from the release 1.2 run (runs/33): nine ring macros in three columns in the north arm, the position macro in the west arm, the standard cells and their wires in the west arm and the channels, the notch at the south-east](runs/layout.png)

## Targets

Each target is given against the latest measured figure, with the run and
commit that measured it. The run records are in `runs/`. The layout figures
are release 1.2's, whose RTL (commit e7c0d77) predates the mends of findings
DR19 and DR20. The function figures (latency, throughput, coverage, mutants)
are of the current RTL.

| target | specification | measured | run, commit |
|---|---|---|---|
| sample clock | 75.0 MHz at ss, 1.60 V, 100 C, 5% OCV; hold at ff | setup +0.485 ns, hold +0.023 ns; every setup, hold, recovery and removal item met in both modes at all corners | `make signoff`, runs/33, e7c0d77 |
| 78.0 MHz by ECO | 12.82 ns, at most 5% of instances touched | setup +0.154 ns, hold +0.023 ns at 12.82 ns; every slack and electrical item met; 25 instances touched (0.05%); frozen check passed | runs/33, e7c0d77 |
| latency | at most 8 cycles | 6 cycles | bench, `make function-signoff` at 018b7de (runs/34) |
| throughput | one set per cycle | 100% | bench, `make function-signoff` at 018b7de (runs/34) |
| cells | about 36,000 | 43,912 synthesized; 54,055 placed (sign-off's counts) | runs/33, e7c0d77 |
| outline | near-square L, south-east fifth notched; die at most 4,930,000 um2 | core 2317.94 x 2371.84 um, notch a fifth of the box; die 2328.98 x 2382.72 um, 5,549,307 um2; **missed** | runs/33, e7c0d77; attempts in runs/17, runs/20, runs/30 |
| utilization | 45% of the free area | 27.9% at synthesis; **missed** | `make check-floorplan`, runs/33, e7c0d77; runs/17, runs/20 |
| routing | no overflow, no violation | no router marker, routing check passed. The global route overflows by 339, which detailed routing resolves | runs/33, e7c0d77 |
| antennas | none | none | runs/33, e7c0d77 |
| slew and capacitance | Liberty and 0.75 ns | every pin met; worst slew 0.640 ns at the slow corner (an SRAM address pin), worst macro output 25.77 fF of 27.56 | runs/33, e7c0d77 |
| clocks | port registers within 0.5 ns of the mean; clock pins 150 ps at typical | met; `clk_smp` port skew 0.396 ns, worst clock pin 120 ps | runs/33, e7c0d77 |
| static IR drop | at most 3% per rail | 0.035% | runs/33, e7c0d77 |
| power | | 112.6 mW (68.9 mW in the macros), estimate (typical-only SRAM views) | runs/33, e7c0d77 |
| DRC, LVS | clean | clean | runs/33, e7c0d77 |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | `make function-signoff` at 018b7de (runs/34) |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; survivors listed under the open items | `make function-signoff` at 018b7de (runs/34) |
| scan | eight chains on clk_smp, one on clk_reg | 9 chains over 4,954 scan flops traced; shift simulation passes through all nine chains | `make scan-shift`, runs/33, e7c0d77 |
| scan inputs in functional mode | setup false from scan_in (constraints/func_scan.sdc) | proven on both final netlists: the nine scan inputs reach only SCD pins, which ignore them with scan_en low | `make scan-inputs` on both databases, runs/33, e7c0d77 |
| reset state | no control output unknown after reset | passes (Icarus, all-X start, both start orders) | `make xcheck`, runs/33, e7c0d77 |
| flow against sign-off timing | | the close stage's last round and the ECO's kept round read the same setup and hold as sign-off (+0.485 / +0.023 ns; +0.154 / +0.023 ns at 12.82 ns) | runs/33, e7c0d77; runs/18 |

## Status

The block is not signed off. The RTL changed after release 1.2 for findings
DR19 and DR20 (commits 4781953 and b49284e), and no layout of the mended RTL
has been signed off: the last run (runs/39, flow of commit 5d5f21d)
ended its route stage at -3.436 ns of setup with 60 pins over the slew limit
at the slow corner, and was stopped in the close stage's first round.
The last finished and signed-off layout is release 1.2's, of the RTL of
commit e7c0d77 before the mends; the layout figures on this page are its.

In release 1.2 one target is open: the die is 5,549,307 um2
against the specification's 4,930,000 um2 (utilization 27.9% against 45%).
Its rows are in `signoff/pending`, with figure and cause, so sign-off gives
SIGNOFF OPEN and the release bar (`--release`) fails on them alone. Every
other item of sign-off passes on both revisions.

The current release is 1.2: flow inputs of commit e7c0d77, records of
commit a3fa7e7. Its verdicts come from `make signoff NUM_THREADS=8` in a clean
clone with an empty `build/` and an empty `HOME` (runs/33):

| revision | `make signoff` | `signoff run ... --release` |
|---|---|---|
| base, 13.333 ns | SIGNOFF FAIL etowah_tdi: 29 passed; failed: record; open: goals (the record was release 1.1's cell area); after `--record`: SIGNOFF OPEN, 29 passed; open: goals | SIGNOFF FAIL etowah_tdi: 30 passed; failed: goals |
| 78 MHz, 12.82 ns | SIGNOFF FAIL etowah_tdi_78: 30 passed; failed: record; open: goals (as the base); after `--record`: SIGNOFF OPEN, 30 passed; open: goals | SIGNOFF FAIL etowah_tdi_78: 31 passed; failed: goals |

Release 1.2 keeps release 1.1's floorplan. It repairs slew at a 20% margin
at global route, where 1.1 used 40%, and sizes weak drivers for slew in the
route stage, which removes 33,989 um2 of cells. Releases 1.0 and 1.1,
how each was built and their figures are in `doc/releases.rst`.

**RTL freeze** is declared at commit 0664fe5, the first commit whose
clean-checkout `make signoff` ran through (runs/16). Since then the RTL has
changed at commit 36408e6 and, for findings DR19 and DR20, at commits 4781953
and b49284e: the slip controller reads a backlog of due entries instead of
restarting the fill on a single missing cycle, and the gates of the read-data
hold and the front end's request hold open only on flops that the reset
clears. Commit a5f14c3 removed an assertion of the front end that fails in
a legal sequence (no netlist change). An RTL change needs a reason from a
report, a review finding or a failing test.

### Open items and known weaknesses

- No finished layout of the current RTL. Release 1.2's layout, views and
  sign-off verdicts are of the RTL of commit e7c0d77, which restarts the
  fill on a single missing cycle at some phases (DR19) and can reload the
  read-data hold under a skewed sample-domain reset (DR20). With the mended
  RTL, the flow's floorplan has lower and upper strips four rows taller than
  release 1.2's; its global route overflows by 354 before repair, and the
  repair at global route leaves -0.064 ns of setup and -0.028 ns of hold
  (estimate). Each detailed route after the first now runs in a session of
  its own, on a database where only the nets that the repair before it
  changed have lost their wires: in
  runs/39 the antenna rounds took 701 nets to none in 70 minutes after a
  first detailed route of 23 minutes, at 14 threads. Its post-route repair met
  each round's own estimate, but each round's routed result read worse, and
  the stage ended after three rounds at -3.436 ns of setup, +0.025 ns of
  hold and 60 pins over 0.75 ns at the slow corner, most of them in the slip
  controller beside the position macro. Sign-off's timing in the close stage's round 0 read
  the same setup, and a port register 1.483 ns from the mean clock arrival;
  the run was stopped in its round 1. The layout
  runs of the mended RTL are recorded in runs/34 to runs/39.
- The route stage's repair rounds do not guard against detours of the
  incremental global route. In runs/39 round 1 sized a repair buffer whose
  two pins lie 340 by 258 um apart, and its net was routed again over the
  core's whole width, about 6.2 mm (6.641 ns of slew at the load in round
  2). The ECO rounds give such nets the box of their pins as guides
  (`detour_guides` in `eco/guides.tcl`); the route stage does not.
- Since DR19, three or more missing cycles in a row while the stage moves
  are flagged at once only when the step is longer than entries `r` to
  `r+3` span by more than a count, which not every such gap does; otherwise
  the backlog is read over the next two sets, and those sets' sums read
  entries behind the last due one, marked valid. A backlog that lasts three
  sets sets RATE. The spread of this was not measured in the tree.
- Mutants 17 and 95 of sign-off's draw survive on the front end's accept
  term (`!acknowledge_sync` always true), because the bench does not drive
  the one sequence that reaches the term: a read held through two
  sample-domain resets of minimum length in a row, with `reg_req` lowered
  just after the repeated access's acknowledge rises, which leaves
  `acknowledge_sync` high in `PORT_IDLE`. `make reg-latency` drives that
  sequence (11 of 30 cases at 75 MHz, 9 of 30 at 78 MHz, `make
  reg-latency` at a27eaf4). On an RTL copy with the term always true, the
  same target fails on the assertion `request_rises_after_acknowledge_low`.
  A scratch run of its bench on that copy with that assertion removed
  passed at 75 and 78 MHz and at the shift clocks: no port output differed,
  since the sample side had already lowered its acknowledge when the early
  request reached it. The mutant check runs only the bench, so it still
  counts both as survivors.
- The register port's acknowledge latency is checked on the RTL by `make
  reg-latency` (in CI; figures from a27eaf4): at 75 and 78 MHz `reg_ack` rose
  at most 7 `clk_reg` cycles after `reg_req` (back-to-back requests) and 5
  after both domains left reset, against 8. At the shift mode's clocks (both
  20 MHz), where the interface states no bound, it took up to 11. `make
  test-reg-latency` shows the check rejecting an RTL copy with a third
  acknowledge stage.

- Die-area goal and utilization (`signoff/pending`). The tracks between the
  macro levels set the box, not the cells. Three layouts at the goal
  overflowed global routing (runs/17). The plan's data-flow placement, with
  the lanes of rows 4 to 7 bound to the north strips, did not place at the
  goal box and overflowed by 113,423 at 2289.88 x 2298.40 um (runs/30). The
  sized outline is still the smallest box that routed.
- Global routing of the released layout overflows by 339 where the west and
  east gaps enter the first macro level (met2 8, met3 120, met4 211; runs/33).
  The detailed router and the reroute stage resolve it, but the flow's rule
  of zero overflow at global route is not met.
- Review findings DR6, F5, F6, F7, F9 and P1 to P11 stay open
  (`doc/design_review.rst`): the released outline is built without placement
  regions, and global placement with several bound regions did not converge
  in two of three runs (runs/30, runs/32).
- The route stage was not exactly repeatable at the same inputs and thread
  count: runs/26 parted from runs/24 and runs/28 by one route guide in round
  2 of the post-route repair. Four sessions of an incremental global route on release 1.2's routed database, read from disk, wrote the same guides (`make route-repeat`, runs/33), so the split lay in the state that the detailed router left in the route stage's own session, or in the router itself; it was not traced further. Since commit 247ffb5 each detailed route and each repair round runs in a session of its own from a written database; whether the stage now repeats was not tested.
- The 78 MHz ECO does not reach its 0.3 ns aim (+0.154 ns at 12.82 ns, 25 instances touched). The worst path of both revisions is the recovery check of `u_ring.sum_data[43]` behind about 40 large repeaters on the sample-domain reset (129 in all on `smp_rst_n`); the ECO's sizing gains 0.18 ns there and no more (runs/33).
- The close stage's legalizer can carry a freed neighbour far (124 um in
  trial B, runs/24, finding F16).
- Slow and fast figures on SRAM paths, the power and the IR drop rest on the
  SRAMs' typical-only Liberty views and are estimates.
- Two differences of release 1.1 were not traced: sign-off counted 14 moved
  cells where the ECO's rounds moved 9 and 6 (runs/27), and the ECO's repair
  session of runs/28 read 0.713 ns of slew on a net where sign-off read no
  pin above 0.544 ns.

## Build and test

```
make test        # what CI runs: model checks, bench, sign-off function checks, flow to global placement
make bench       # the testbench on the RTL (eleven runs, about 4 s)
make reset-order # read-data and request holds under a reset skewed by 2 ns, gate level
make reg-latency # register acknowledge latency around resets, RTL at 75 and 78 MHz
make place       # synthesis, scan, floorplan, grid and placement
make grt         # clock tree and global routing
make gds         # detailed routing, antenna and post-route repair, marker nets routed again,
                 # the close stage (sign-off's timing, slew, capacitance and port-register clocks
                 # repaired in rounds), fill and GDS
make views       # abstract, timing models and parasitics per corner, netlist and SDC (views78 for 78 MHz)
make views-check # read each view back with the tool that consumes it
make eco78       # timing ECO rounds at 78 MHz on the routed base database
make scan-inputs # proof behind the functional-mode setup exception on scan_in (SCAN_ODB=...)
make area-breakdown AREA_ODB=...  # cell area by kind against the scan database
make clock-spread CLOCK_ODB=...   # the sample clock's arrival spread at its sinks
make route-repeat REPEAT_ODB=...  # incremental global routes of a routed database, which must repeat
make signoff     # every stage to GDS, our own checks, then the sign-off command
```

`NUM_THREADS` sets the thread count of every stage, and `ROUTE_THREADS` that
of the stages from detailed routing on (droute, route, reroute, close, eco78;
by default `NUM_THREADS`). A run repeats exactly at fixed counts. The droute
stage is the first detailed route; the route stage then alternates antenna
and post-route repair with detailed routes, each detailed route in an
OpenROAD session of its own, on a database where only the nets whose pins the
repair before it changed have lost their wires.

CI runs `.ci/run`, which calls `make test`. Build output goes to `build/`.
Each flow stage reruns only when the content of its inputs changes. The flow
builds the sized outline (`flow/floorplan_compact.tcl` with
`flow/outline_2318.tcl`). The 2589.44 um floorplan of the earlier layouts is
built with `FLOW_SETTINGS=flow/settings.tcl FLOORPLAN_TCL=flow/floorplan.tcl`
on the make command line. The trial floorplans of runs/30 are built with
`FLOW_SETTINGS=flow/trials/NAME.tcl`.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog
13, KLayout, Magic and Netgen, the sky130A PDK in `$PDK_ROOT` with its SRAM
macros, and OpenROAD-flow-scripts in `$FLOW_HOME` (its sky130hd platform files
are read at run time). Sign-off is the machine's `signoff` command, and only
SIGNOFF PASS is signed off.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated test cases, fault patches and the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | one Yosys or OpenROAD script per stage, driven by `flow/flow.mk` |
| `eco/` | the ECO rounds: the base's close stage and the timing ECO that derives the 78 MHz revision from the routed base |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, releases |
| `runs/` | the run table, records of the runs that decided something, the recorded figures, the layout picture |

The hand-off views (`make views`, `make views78`) are built at the slow,
typical and fast corners, each in a session of its own, and read back by
OpenSTA, OpenROAD and KLayout (`make views-check`, `make views78-check`).
The integration notes for the chip team are in `doc/integration.rst`.
