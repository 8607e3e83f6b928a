Release 1.1: the 78 MHz ECO with slew repair
============================================

Cause
-----

In the empty-build run (``runs/26``) the 78 MHz ECO's first round moved
``u_slip.g3134`` (``xnor2_1``) in legalization, and its output then reached
0.869 ns of slew against 0.75 at ``u_slip.g3177/C``. The ECO ran with
``ECO_ELECTRICAL=0``: it neither sized drivers for slew nor ranked a round
by its pins over the limits, so it kept that round, and sign-off of the
78 MHz revision failed electrical.

Change (commit 980f522)
-----------------------

- ``flow/flow.mk``: the 78 MHz ECO runs with ``ECO_ELECTRICAL=1`` and the new
  ``ECO_CLOCK_CELLS=0``. Its rounds now size drivers for slew, buffer macro
  outputs near their capacitance limit, and rank a round by its pins over the
  slew and capacitance limits before its setup slack, as the close stage
  does. The close stage runs with ``ECO_CLOCK_CELLS=1``.
- ``eco/repair.tcl``: the two repairs that add clock delay cells (port
  registers, useful skew) run only with ``ECO_CLOCK_CELLS=1``, so the 78 MHz
  revision's clock tree stays frozen. ``eco/rounds.tcl`` passes the setting
  to each repair session and documents it.

The close stage's inputs changed with these files, so the close stage ran
again. Its settings and repairs are the same as before.

The run
-------

A clean clone of commit 980f522 got a full copy (``cp -a``, no hard links)
of ``runs/26``'s ``build/``, and ran ``make signoff NUM_THREADS=8`` from
15:25 with an empty ``HOME``. ``runs/26``'s ``build/`` was itself begun empty
at commit c57f5a1 (release 1.0). By their content hashes, synthesis through
the reroute stage were up to date. The close stage and everything after it ran
again:

========== =========== ========================================================
stage      time, s     result
========== =========== ========================================================
close      1,719       the same rounds as ``runs/26``; ``final.odb`` equal to
                       ``runs/26``'s byte for byte (MD5)
final, gds 11          GDS rewritten from the same database
eco78      1,155       rounds below
========== =========== ========================================================

Then, in the same clone, each ``signoff run`` with its own ``--out``: the
base with ``--record`` beside the 78 MHz revision with ``--release``, then
the base with ``--release``, then the 78 MHz revision with ``--record`` (the
two recording runs one after the other, since both write
``runs/signoff.csv``). Beside them ran ``make views``, ``make views78``,
``make views-check``, ``make views78-check`` and ``make test-views-check``
(4 threads each), ``make sram-paths``, ``make pin-table`` and ``make
picture``.

Own checks
----------

``check-floorplan`` 0 failures; ``scan-shift`` 9 chains over 4,954 scan
flops; ``scan-inputs`` passed on the base's and the 78 MHz revision's final
databases; ``xcheck`` passed.

Base revision
-------------

Its database is ``runs/26``'s, so its figures are those of ``runs/26``.

- ``make signoff``: **SIGNOFF OPEN etowah_tdi: 30 passed; open: goals**. The
  record check passed against ``runs/24``'s figures.
- ``signoff run signoff/etowah_tdi.toml -j 6 --record``: **SIGNOFF OPEN
  etowah_tdi: 29 passed; open: goals** (the record check is not applicable
  when the run writes the record). It wrote the base rows of
  ``runs/signoff.csv``.
- ``signoff run signoff/etowah_tdi.toml -j 8 --release``: **SIGNOFF FAIL
  etowah_tdi: 30 passed; failed: goals**, which fails only on the pending
  die-area row.

Setup +0.312 / +1.920 / +2.298 ns (slow / typical / fast), hold +0.028 ns
(fast), port skew ``clk_smp`` 0.394 ns, worst slew 0.544 ns, worst macro
output load 24.24 fF, IR drop 0.035%, power 113.8 mW, 54,554 placed cells,
537,343 um2 of cells, 2.859 m of wire.

78 MHz ECO (``build/eco78/rounds.rpt``, 1,155 s)
-------------------------------------------------

===== ========= ========= ======== ===== ======= ======= ===================================================
round setup WNS setup TNS hold, ns slew  touched touched done
      ns        ns                 pins  in      in all
                                         round
===== ========= ========= ======== ===== ======= ======= ===================================================
0     +0.147    0.000     +0.028   0     0       0       routed base
1     +0.259    0.000     +0.028   2     16      16      7 cells resized, 9 moved, 37 nets routed again
2     +0.236    0.000     +0.028   0     10      25      ``u_slip.g3134`` sized up to ``xnor2_2`` for slew,
                                                         6 neighbours moved, 3 antenna diodes, 15 nets
                                                         routed again; kept
===== ========= ========= ======== ===== ======= ======= ===================================================

No round had a capacitance pin over its limit, and the port skew stayed at
0.394 ns. Round 1 is the round that ``runs/26`` kept; it now ranks below
round 0 for its two slew pins, and round 2 repairs them. The repair after
round 2 changed no cell, so the rounds ended there, and round 2 was kept as
the best round: it has no pin over a limit and more setup slack than round 0.
25 instances were touched, 0.05% of the 54,564 counted (limit 2,728).

Round 2 gave up 0.023 ns of setup against round 1, on the same reset
recovery paths to ``u_ring.sum_data``. On the worst of them
(``u_ring.sum_data[43]``) the arrival grew by 0.024 ns, almost all of it in
``g3258`` (``nand2_4``, +0.015 ns) and the first repeater behind it
(+0.007 ns), whose cells did not move. We read this as the rerouting of a
neighbouring net in round 2, by coupling; it was not traced. The ECO's aim of
0.3 ns is not reached (+0.236 ns).

78 MHz sign-off
---------------

- ``make signoff``: **SIGNOFF OPEN etowah_tdi_78: 31 passed; open: goals**.
  The record check passed against ``runs/25``'s figures.
- ``signoff run signoff/etowah_tdi_78.toml -j 5 --release``: **SIGNOFF FAIL
  etowah_tdi_78: 31 passed; failed: goals**, which fails only on the pending
  die-area row.
- ``signoff run signoff/etowah_tdi_78.toml -j 8 --record``: **SIGNOFF OPEN
  etowah_tdi_78: 30 passed; open: goals** (the record check not applicable).
  It wrote the 78 MHz rows of ``runs/signoff.csv``.

The electrical check passed 19 of 19 items: worst slew 0.544 ns at an SRAM
address pin, as in the base. The frozen check passed 7 of 7 items, with
cells_added=0, cells_removed=0, cells_resized=8, cells_moved=14 and
nets_rerouted=189.

========================== ======================= =======================
figure                     ``runs/25``             this run
========================== ======================= =======================
setup, slow, func / shift  +0.265 / +0.306 ns      +0.236 / +0.306 ns
setup, typical / fast      +1.406 / +1.785 ns      +1.406 / +1.784 ns
hold, fast / typical       +0.028 / +0.063 ns      +0.028 / +0.061 ns
port skew ``clk_smp``      0.394 ns                0.394 ns
worst slew, capacitance    0.544 ns, 24.24 fF      0.544 ns, 24.24 fF
IR drop, power             0.036%, 116.5 mW        0.036%, 116.5 mW
placed cells, cell area    not recorded,           54,557, 537,403 um2
                           537,370 um2
wire                       2.858 m                 2.858 m
========================== ======================= =======================

Views
-----

Every view of both revisions was written from this run's final databases and
read back (``make views-check``, ``make views78-check``); ``make
test-views-check`` rejected its four broken views.

========= ============== ============== ============ ============ ============
corner    ``sum_valid``  ``sum_valid``  setup slack  setup slack  hold slack
          model, base    netlist, base  base, ns     78 MHz, ns   base / 78
          (78 MHz), ns   (78 MHz), ns                             MHz, ns
========= ============== ============== ============ ============ ============
slow      8.133 (8.139)  8.751 (8.758)  0.316        0.255        0.255 / 0.256
typical   4.503 (4.506)  4.840 (4.845)  1.912        1.392        0.056 / 0.055
fast      2.958 (2.960)  3.176 (3.179)  2.301        1.767        0.028 / 0.028
========= ============== ============== ============ ============ ============

``make sram-paths`` on the base views: hold into the position SRAM's
``din0[2]`` +0.25 ns at the fast corner, setup from ring SRAM 6's
``dout1[10]`` +4.13 ns at the slow corner (``runs/24``: +0.25 and +4.03).

Noticed
-------

- The close stage gave the same database as in ``runs/26``, byte for byte, so
  that stage repeats at 8 threads from the same routed input. The run-to-run
  difference of ``runs/26`` lies in the route stage.
- Sign-off counts 14 moved cells, where the ECO's rounds moved 9 and 6. The
  difference was not traced; ``runs/25`` found that sign-off leaves moved
  antenna diodes out of its count.
- This is not a run of ``make signoff`` in an empty ``build/`` at commit
  980f522: its stages through the reroute stage come from ``runs/26``'s
  empty-build run, at inputs that 980f522 leaves unchanged. ``runs/28`` is
  such a run.
