Driver sizing in the route stage, and release 1.1's placement without regions
=============================================================================

Record 31 left two trials on release 1.1's layout (the sized outline, no
region) with fewer repair cells, the global-route slew margin at 20 with and
without a buffer tree on the sample-domain reset, and neither reached a
close-stage round with every item met. Both route stages ended with pins
over the 0.75 ns slew limit (87 and 62), and the close stage's own driver
sizing then set off detours in the strip between ring macros 6 and 7. This
record moves that sizing into the route stage, before its detailed route
is repeated, and checks that release 1.1's outline places as before without
its unbound regions.

Placement without regions
-------------------------

Release 1.1 was built with five placement regions that belonged to no group,
so neither placer honoured them (``runs/20``). Since ``runs/30`` the sized
outline is built with no region (``flow/outline_2318.tcl``). We ran the
floorplan, grid and place stages at commit f225785 with 8 threads, from the
synthesis of record 29's rebuild of release 1.1's inputs (commit bb3a47a,
8 threads), and compared the databases instance by instance
(``openroad -python``, name, location, orientation and cell):

================== ========= ======= ===== ============= ========== ==========
database           instances only in moved orientation   cell       regions
                             one                           changed    (bb3a47a,
                                                                      f225785)
================== ========= ======= ===== ============= ========== ==========
floorplan          60,718    0       0     0             0          5, 0
global placement   60,709    0       0     0             0          5, 0
placement          64,579    0       0     0             0          5, 0
================== ========= ======= ===== ============= ========== ==========

The place stage's timing report (setup +0.316 ns, the three loops +0.956,
+9.103 and +4.085 ns) is the same byte for byte. The stage took 2,385 s
(record 29: 2,634 s). The later stages were not rerun; they start from a
placement that differs from record 29's only by the five unused regions.

Driver sizing in the route stage
--------------------------------

In record 31's margin-20 trial the route stage ended with 87 pins over the
slew limit on 32 nets. Every one of those nets had 10 to 220 um of routed
path, too short for the stage's repeaters (one every 600 um of path), and
was driven by a weak cell: nor2_1, nand2_1, xor2_1, o21ai_0, a221oi_1, and
three hold delay cells with two to four loads. The route stage now sizes
such drivers before it places its repeaters, when ``post_route_size_drivers``
is 1 (``flow/routing.tcl``, off by default). Each driver steps up through
the stronger cells of its function until every pin of its net reads under
80% of the round's limit on the extracted parasitics in the session. A hold
delay cell, which has no stronger cell, gets a buf_4 beside it for its
loads. Sizing repeats up to three passes a round, since a stronger cell
loads its own driver more. Moved into the route stage, the changed cells
are legalized with every other cell locked and their nets are routed again
before the stage's last extraction, so the close stage starts with few
pins to repair.

On the margin-20 route database of record 31, the procedure alone took the
pins over 0.75 ns from 87 to 21, and on that trial's first detailed route
it took the pins over 0.6375 ns from 725 to 108 (178 drivers sized, 8 hold
cells buffered). A first version also buffered drivers that were already at
their strongest cell (buf_16 wire repeaters and a21oi_4 on long nets), which
only put a weaker buffer on the same long wire. Both trials were stopped 75
and 40 minutes in and started again with the rule above.

Two trials ran ``make close -o grt NUM_THREADS=7`` from record 31's
global-route databases:

* S1, ``flow/trials/slew_20_sizing.tcl``: margin 20 with the sizing, from
  the margin-20 trial's global-route database;
* S2, ``flow/trials/area_reset_tree_sizing.tcl``: the reset tree and margin
  20 with the sizing, from the reset-tree trial's global-route database,
  whose 72 tree nets were first renamed apart from their buffers
  (``flow/trials/rename_tree_nets.tcl``).

Route stage, each round on its own extraction (setup at the slow corner,
hold at the fast corner, pins over 0.75 ns at the slow corner):

===================== ======================= ======================= ======================= =======================
round                 margin 20 (record 31)   S1                      reset tree (record 31)  S2
===================== ======================= ======================= ======================= =======================
1                     -0.141, -0.019, 165     -0.141, -0.019, 165     -0.080, -0.057, 96      -0.080, -0.057, 96
2                     -0.263, -0.432, 76      -0.459, -0.440, 27      -0.326, -0.081, 68      -0.748, -0.110, 12
3                     -0.046, +0.006, 90      -0.039, +0.006, 7       +0.086, +0.022, 62      -0.354, +0.022, 10
4 (stage's end)       -0.000, +0.006, 87      -0.120, +0.023, 7       (ended at 3)            -0.215, +0.022, 4
===================== ======================= ======================= ======================= =======================

S1 sized 175, 10 and 3 drivers in its three repair rounds and buffered 8
hold cells, and placed 60 repeaters where record 31's margin-20 trial placed
81. Its route stage took 9,967 s and ended with no router marker, setup
-0.120 ns on one endpoint and 7 pins over the limit, all in the slip
controller (0.779 ns at most). S2 sized 150, 6 and 3 drivers in its three repair rounds and buffered 4
hold cells, and placed 45 repeaters where record 31's reset tree placed 73. The route stage took 7,659 s, with
no router marker at its end. Its last round left one setup endpoint at
-0.215 ns and four pins in the slip controller over the limit:
``u_slip.g3173/Y`` at 1.077 ns, and ``u_slip.g3176/Y`` (a nor4 already at
nor4_4, its strongest cell) with its load at 0.845 ns.

Close stage (sign-off's extraction and reports, every corner and mode; setup
and hold in ns, port skew as the close stage reports it, within 0.5 ns):

======= ================= ================= ================= =================
round   margin 20         S1                reset tree        S2
        (record 31)                         (record 31)
======= ================= ================= ================= =================
1       +0.499, 87 slew   +0.486, hold      +0.714, 64 slew   +0.548, hold
        pins              +0.023, 7 slew    pins              +0.011, 4 slew
                          pins, skew                          pins, skew 0.411,
                          -0.396, 14 cells                    207 cells
2       -2.102            +0.485, hold      -3.741            +0.479, hold
                          +0.023, no slew                     +0.022, 2 slew
                          or capacitance                      pins, skew 0.399,
                          pin, 24 cells                       43 cells
3       time-out          not needed        -14.393, 152 slew no repair left
                                            pins; stopped     to make
======= ================= ================= ================= =================

S1's close stage met every item in round 2, in 1,194 s, touching 35 cells
in all (10 drivers sized up for slew in round 2). S2's close stage ended after round 2 in 1,148 s, since its repair changed no
cell, and wrote round 2 for sign-off to judge. The detours of record 31 did
not return: round 2 routed 75 nets again and kept its setup. The two pins
left are one net, ``u_slip.g3176/Y`` to ``u_slip.g3177/D`` at 0.88 ns,
under a nor4_4 that neither stage can size further and whose path is too
short for a repeater. The nor4_4 drives a nand4_4 input and receives
0.666 and 0.642 ns on two of its own inputs, so its output rises slowly
whatever its size. Sizing the load down or the inputs' drivers up would
serve it, and the procedure does neither.

Cell area without taps and fill (um2):

========================= ========== ==========
database                  routed     final
========================= ========== ==========
release 1.1 (record 29)   537,278    537,324
reset tree (record 31)    500,442
margin 20 (record 31)     502,478
S1                        503,294    503,335
S2                        501,066    501,903
========================= ========== ==========

Sign-off of the trials
----------------------

Each trial's final database went through the finish and GDS stages and
``signoff run signoff/etowah_tdi.toml`` (``-j 14`` for S1, ``-j 7`` for S2)
with its own output folder, in a clone at commit d32dce1. These are trial
runs, not release runs, and the 78 MHz ECO was not run on either.

S1:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 86 s
   PASS  slack        42 of 42 items passed, 86 s
   OPEN  goals        2 of 3 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
         fail cell_area_um2: 5.0334e+05, recorded as 5.3734e+05 (within 1.07e+04)
   SIGNOFF FAIL etowah_tdi (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels

S2:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 153 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_slip.g3177/D 0.8842 ns (at most 0.75), u_slip.g3176/Y 0.8842 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: 2 pins over; worst u_slip.g3177/D 0.8842 ns (at most 0.75), u_slip.g3176/Y 0.8842 ns (at most 0.75)
   OPEN  goals        2 of 3 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
         fail cell_area_um2: 5.019e+05, recorded as 5.3734e+05 (within 1.07e+04)
   SIGNOFF FAIL etowah_tdi (not signed off): 28 passed; failed: electrical, record; open: goals; not applicable: frozen, rebuilt, levels

=========================== ============= ============= =============
figure                      release 1.1   S1            S2
                            (record 27)
=========================== ============= ============= =============
setup slack, ns             +0.312        +0.485        +0.479
hold slack, ns              +0.028        +0.023        +0.022
cell area, um2              537,343       503,340       501,900
wire length, m              2.859         2.819         2.825
power, mW                   113.8         112.59        112.38
pins over the slew limit    0             0             2 (one net)
DRC, LVS, antennas, IR,     pass          pass          pass
routing, clocks
=========================== ============= ============= =============

S1 passes every check that release 1.1 passes, with 34.0k um2 (6.3%) less
cell area and 0.17 ns more setup slack. The record check fails in both
trials because the cell area is 34k to 35k um2 below the figure recorded
for release 1.1, which is what the trials set out to do; a release would
record its own figures. The die is unchanged, so the die-area goal is open
as before.

Outcome
-------

S1's settings (``flow/trials/slew_20_sizing.tcl``: global-route slew margin
20 and the route stage's driver sizing) give a layout that signs off on
every check but the die area, with less cell area. They are not the default
yet: a new default needs its own ``make signoff`` on a clean checkout, the
78 MHz ECO on its routed base and a record of both revisions, which is a run
of about six hours on this machine. S2's reset tree needs sizing that also
weighs a driver's load and inputs, for the one net in the slip controller.

Not run or not checked:

* Neither trial is a clean-checkout run. Both started from copied databases
  at 7 threads, where record 31's global-route stages ran at 4 and 7.
* The 78 MHz revision was not derived from either trial.
* The route stage's sizing was not tried on release 1.1's default margin of
  40, which left 24 pins over the limit after routing (record 29).
