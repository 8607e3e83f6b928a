Release 1.2: ``make signoff`` in an empty ``build/`` at commit e7c0d77
======================================================================

Change
------

Commit e7c0d77 makes the settings of trial S1 (``runs/32``) the flow's
default in ``flow/outline_2318.tcl``: slew repair at a 20% margin in the
global-route stage (``grt_slew_margin 20``, release 1.1: 40) and driver
sizing for slew in the route stage before its repeaters
(``post_route_size_drivers 1``, release 1.1: 0). The outline, the
floorplan, the pins, the grid and the placement settings are release 1.1's.

The run
-------

A clean clone of commit e7c0d77 ran ``make signoff NUM_THREADS=8`` from
20:07 to 01:17 with an empty ``HOME`` and a new, empty ``build/`` under
``/var/cache``. Nothing was pulled in during the run.

=========== =========== ======================================================
stage       time, s     result
=========== =========== ======================================================
synth       37          43,912 cells, 363,376 um2
place       2,688       placed slack as in ``runs/32`` (recovery
                        ``u_ring.sum_data[43]`` first)
cts         144
grt         841         +0.099 ns setup, +0.023 ns hold (estimate);
                        overflow 339 before the repair (met2 8, met3 120,
                        met4 211)
route       9,061       rounds below; no router marker
reroute     2           0 markers on 0 nets
close       1,198       met every item in round 2
final, gds  12
eco78       2,873       rounds below
=========== =========== ======================================================

Route-stage rounds (setup and hold in ns on extracted parasitics, pins over
0.75 ns at the slow corner), the same figures as trial S1 of ``runs/32``,
which ran at 7 threads from release 1.1's tree database:

===== ======== ======== ===== ==================================================
round setup    hold     slew  repair
===== ======== ======== ===== ==================================================
1     -0.141   -0.019   165   175 drivers sized, 8 buffered, 60 repeaters;
                              260 instances changed
2     -0.459   -0.440   27    10 drivers sized; 543 instances changed
3     -0.039   +0.006   7     6 instances changed
end   -0.120   +0.023   7     the 7 pins are in the slip controller, 0.779 ns
                              at most
===== ======== ======== ===== ==================================================

Close-stage rounds (``build/flow/close/rounds.rpt``):

===== ========= ======== ===== ===== ========= ======= ==============================================
round setup WNS hold, ns slew  cap.  port      touched action
      ns                 pins  pins  skew, ns  in all
===== ========= ======== ===== ===== ========= ======= ==============================================
0     -0.120    +0.023   7     5     -0.844    0       routed base
1     +0.486    +0.023   7     0     -0.396    14      5 resized, 8 buffers (3 clock delay cells, 5
                                                       macro output buffers), 1 moved
2     +0.485    +0.023   0     0     -0.396    35      10 drivers sized up for slew, 14 moved; kept
===== ========= ======== ===== ===== ========= ======= ==============================================

At 01:04, while the 78 MHz sign-off ran, a ``make views`` started with 4
threads instead of the run's 8. The thread count is part of each stage's
settings, so it ran the synthesis, scan, floorplan and grid stages again and
began placement, which was stopped within seven minutes. Its netlist equals
the one the base sign-off had read (SHA-256 4d7aeed5...), and no database
from placement on was written (``place.odb`` and all later databases keep
their earlier dates). The stamps of those five stages were then recomputed
at 8 threads by the rule of ``flow/stage.sh``, and the stamps of every later
stage matched. The place stage's log was overwritten; its time above is
from the run's own log.

Own checks
----------

``check-floorplan`` 0 failures; ``scan-shift`` 9 chains over 4,954 scan
flops, lengths 613, 615, 613, 613, 613, 613, 613, 610 and 51; ``scan-inputs``
passed on both final databases; ``xcheck`` passed.

Base revision
-------------

- ``make signoff``: **SIGNOFF FAIL etowah_tdi: 29 passed; failed: record;
  open: goals**. The record check failed only on the cell area, 503,335 um2
  against release 1.1's recorded 537,343 (within 10,700): the change of
  this release.
- ``signoff run signoff/etowah_tdi.toml -j 4 --record``: **SIGNOFF OPEN
  etowah_tdi: 29 passed; open: goals** (record not applicable while it is
  written). It wrote the base rows of ``runs/signoff.csv``.
- ``signoff run signoff/etowah_tdi.toml -j 3 --release``, started beside it
  and ending five minutes after it, so that its record check read the new
  rows: **SIGNOFF FAIL etowah_tdi: 30 passed; failed: goals**
  (``die_area_um2`` 5,549,307 against 4,930,000).

Figures (``--record`` run): setup +0.485 / +1.711 / +2.173 ns (slow /
typical / fast, functional mode), hold +0.023 ns (fast), worst setup path
the recovery check ``u_rst_smp.stage_q[1]`` to ``u_ring.sum_data[43]``;
port skew ``clk_smp`` 0.396 ns (limit 0.5), worst clock pin slew 120 ps
(limit 150); worst slew 0.640 ns (an SRAM address pin), worst capacitance
25.77 fF of 27.56 (an SRAM output); IR drop 0.035%; power 112.6 mW (68.9 mW
in the macros), estimate; 54,055 placed cells, 503,335 um2; 2.819 m of
wire, 389,508 vias; coverage 100% lines, 99.3% branches; mutants 27 of 30,
18 of 20 in control.

78 MHz ECO and sign-off
-----------------------

The ECO on the routed base (``build/eco78/rounds.rpt``, 12.82 ns):

===== ========= ========= ======== ===== ======= ======= =================================================
round setup WNS setup TNS hold, ns slew  touched touched action
      ns        ns                 pins  in      in all
                                         round
===== ========= ========= ======== ===== ======= ======= =================================================
0     -0.028    -0.217    +0.023   0     0       0       routed base
1     +0.154    0.000     +0.023   0     25      25      11 resized (1 driver for slew), 14 moved, 62 nets
                                                         routed again; kept
2     +0.154    0.000     +0.023   3     2       27      1 resized, 1 moved; ranks below round 1 for its
                                                         slew pins
3     +0.151    0.000     +0.023   6     17      44      1 resized, 11 moved, 5 antenna diodes; the
                                                         repair after it changed no cell
===== ========= ========= ======== ===== ======= ======= =================================================

Round 1 was kept: 25 instances touched, 0.05% of 54,055 (limit 5%). On
release 1.1's base the ECO started at +0.143 ns and reached +0.236 ns; on
this base it starts at -0.028 ns, since the base's worst path, the same
recovery check of ``u_ring.sum_data[43]`` behind the reset repeaters, has
+0.485 ns at 13.333 ns, and the ECO's sizing gains 0.18 ns on it. Its 0.3 ns
aim is not reached.

- ``make signoff``: **SIGNOFF FAIL etowah_tdi_78: 30 passed; failed:
  record; open: goals**, the record failing only on the cell area (503,390
  um2 against 537,403). Frozen passed 7 of 7 (11 cells resized, 16 moved,
  173 nets routed again by sign-off's count; no port, logic, clock-tree,
  pin or outline change).
- ``signoff run signoff/etowah_tdi_78.toml -j 8 --record``: **SIGNOFF OPEN
  etowah_tdi_78: 30 passed; open: goals**. It wrote the 78 MHz rows of
  ``runs/signoff.csv``.
- Then ``signoff run signoff/etowah_tdi_78.toml -j 8 --release``:
  **SIGNOFF FAIL etowah_tdi_78: 31 passed; failed: goals**.

Views, tables and picture
-------------------------

In the same clone, at 8 threads: ``make views``, ``views-check``,
``views78``, ``views78-check``, ``test-views-check`` (four broken views
rejected) and ``sram-paths`` passed; ``make pin-table`` wrote the pin table
(the same pins as release 1.1's: only its source line changed) and ``make
picture`` wrote ``layout.png``. Read back at the slow corner, the base views
give setup +0.503 ns and hold +0.252 ns; at the fast corner hold +0.021 ns.

Figures (``make signoff``'s run): setup +0.154 / +1.343 / +1.741 ns, hold
+0.023 ns; worst setup path the same recovery check, the worst plain setup
path +0.283 ns (``u_slip.position[1]`` to ``u_slip.gap_e1``); port skew
0.396 ns; worst clock pin slew 120 ps; worst slew 0.643 ns, worst
capacitance 25.57 fF; IR drop 0.036%; power 115.3 mW (estimate); 54,055
placed cells, 503,390 um2; 2.820 m of wire.

Cell area
---------

``make area-breakdown`` on the base's final database against the scan
netlist, beside the same report on release 1.1 (``runs/29``), in um2:

=================================== ========== ========== ==========
class                               release    release    change
                                    1.1        1.2
=================================== ========== ========== ==========
resizing of synthesized cells       +52,133    +22,559    -29,574
repair buffers and repeaters        61,229     56,424     -4,805
hold cells                          18,121     18,100     -21
antenna diodes                      4,597      4,997      +400
cell area without taps and fill     537,324    503,335    -33,989
=================================== ========== ========== ==========

The clock tree (37.9k um2), clock gates and tie cells are unchanged. The
margin-40 slew repair at global route had resized about 6,950 cells; at 20
the route stage sizes 191 drivers where the routed wires call for it. The
reset net ``smp_rst_n`` still carries 129 repeaters (2,057 um2; 15
``buf_12``, 29 ``buf_16``), which set the worst path of both revisions.

Route-stage repeatability probe
-------------------------------

``make route-repeat`` (``flow/route_repeat.tcl``) ran four sessions, two at
a time at 3 threads, on this run's route-stage database. Each started an
incremental global route, swapped the first 29 placed ``buf_4`` by name for
``buf_8``, legalized and ended the incremental route: all four wrote the
same guide file (MD5 b80427e4..., 615,272 lines). Given the tree-stage
database, which has no wires, the target stops with "the database holds 0
wired nets: it is not routed". So the incremental global route on a wired
database repeats when it starts from a database read from disk. What the
probe does not reproduce is the route stage's own session, in which the
detailed router has run before the incremental route; the one-guide split
of ``runs/26`` stays untraced. This run's route stage gave the same round
figures as trial S1 of ``runs/32`` at another thread count.
