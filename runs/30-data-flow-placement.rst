The plan's data-flow placement: bound regions at the goal and at 2290 um
========================================================================

Until now no placement region had been honoured (F11), so the structure that
the plan was sized for, with the lanes of rows 4 to 7 in the north strips
beside the banks that hold their sums, had not been tried at any outline.
This record gives the first layouts that place it. The plan was written into
the specification (Floorplan, Data-flow placement at the outline goal) before
these runs, at commit 1a2aa54, and the findings of its review (P1 to P11 in
the design review) changed it before the trials below.

Every trial ran at 4 threads in a build folder of its own from synthesis
through global routing (``make grt``), with its settings in ``flow/trials/``.
The regions come from ``flow/regions_compact.tcl`` and their fill from
``flow/region_fill.tcl``; crossings are ``flow/crossings.tcl`` on the placed
database.

Binding the regions
-------------------

A region is honoured once its members also belong to a group of that region
(``odb::dbGroup_create`` on the region). Three tool behaviours then decided
how the regions must be drawn:

* The global placer gives each region its own placement, and gives the cells
  without a region the core less every region's boxes. With the lanes' regions
  over the whole west arm and every strip (commit 1a2aa54), those cells (the
  ring's stage logic, the input registers, the register port and the glue,
  72,047 um2) had 66k um2 left at the goal box::

    [INFO GPL-0019] Utilization:                   108.591 %
    [ERROR GPL-0301] Utilization 108.591 % exceeds 100%.

* The global placer adds every placement blockage, unclipped, to the fixed
  area of each region. The notch's blockage alone (999,124 um2) took each
  lane region of a 2240 um box (``plan_2240.tcl`` of commit 1a2aa54) below
  zero, and placement diverged::

    [INFO GPL-0017] Fixed instances area:       1002674.144 um^2
    [INFO GPL-0019] Utilization:                    -3.870 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  This is the failure that probe g1 of ``runs/20`` met. The notch and the pin
  aprons hold no rows, so the place stage now lifts the blockages for global
  placement and puts them back before legalization. With that, a global
  placement of the same database read each region's utilization correctly
  (36.1% for the lower strip) and converged.

* The legalizer keeps every cell without a region out of the regions. The
  repair after global placement put 6,081 buffers on the long raw-sample and
  lane nets, many of them inside the strips, and legalization failed on them
  and on the input registers of rows 4 to 7::

    [INFO DPL-0035]  u_input.raw_samples\[215\]$_DFF_P_
    [INFO DPL-0035]  wire22937
    [ERROR DPL-0036] Detailed placement failed.

  The groups therefore bind global placement only. They are dropped before
  the repair, and the regions stay as a record of their members for the fill
  report after legalization, until the tree is built.

The regions leave three rows along every macro edge, a 30 um band along the
south edge and a 60 um band along the west corridor for the cells that belong
to none (review finding P1).

Trials
------

Each trial synthesized the same RTL with the same script, and its settings
are in ``flow/trials/`` at the commit of its row in the runs table. The
release 1.1 row is the rebuild of ``runs/29`` at 8 threads. Placed slack is the
place stage's report at 13.333 ns (``flow/report_loops.tcl``); crossings are
the nets with pins below and above each macro level; overflow and wirelength
are those of the global-route stage's global route, before its repair.

======= ======================== ============ ============= ========== ============= ============================ ========== ====================================
trial   settings                 box, um      die, um2      placed     crossings,    overflow (met1, met2, met3,  wirelength outcome
                                                            WNS, slip  levels 0, 1,  met4)                        m
                                                            loop, ns   2
======= ======================== ============ ============= ========== ============= ============================ ========== ====================================
R11     release 1.1              2317.94 x    5,549,307     +0.316,    200, 118, 83  339 (0, 8, 120, 211)         3.68       the released layout (``runs/29``)
        (``outline_2318.tcl``)   2371.84                    +0.956
T1      ``plan_goal.tcl``        2208.92 x    4,927,246     (a)        (a)           (a)                          (a)        global placement did not converge;
                                 2208.64                                                                                     stopped
T2      ``plan_2290.tcl``        2289.88 x    5,313,469     -1.966,    171, 160, 70  113,423 (33,907, 48,874,     7.49       lanes held in their strips, slip
                                 2298.40                    -1.966                   16,457, 14,185)                         loop broken, routing far over
T3      ``free_2290.tcl``        2289.88 x    5,313,469     +0.342,    271, 210, 54  38,372 (9,646, 19,724,       5.34       no region; the west arm spilled
                                 2298.40                    +0.348                   4,440, 4,562)                           lanes north
T4      ``plan_2290_slip.tcl``   2289.88 x    5,313,469     (a)        (a)           (a)                          (a)        T2 with a slip-controller region;
                                 2298.40                                                                                     global placement did not converge
======= ======================== ============ ============= ========== ============= ============================ ========== ====================================

(a) no placement.


Placement by area and the three loops, from ``make check-floorplan`` on each
placed database and the place stage's loop report at 13.333 ns (the goal
trials left no placed database):

======= =========== ================================ ============ ============ ============
trial   utilization placed utilization: total, west  slip loop,   pointer      read
        at          arm, north arm, inside corner    ns           copies, ns   capture, ns
        synthesis
======= =========== ================================ ============ ============ ============
R11     27.9%       34.6, 49.2, 23.1, 51.5%          +0.956       +9.103       +4.085
T1      45.1%       (a)                              (a)          (a)          (a)
T2      32.6%       45.5, 50.9, 42.2, 59.7%          -1.966       +6.232       +3.112
T3      32.6%       41.8, 54.8, 34.1, 56.6%          +0.348       +9.084       +3.345
======= =========== ================================ ============ ============ ============

In T2 the lane regions held 42.8 to 54.1% of their rows after legalization
and the west arm's region 59.2% (``region_fill_legal.rpt`` of its place
stage).

.. figure:: 30-t2-placed.png

   Placement density of T2 (bound regions, 2290 x 2300 um).

.. figure:: 30-t3-placed.png

   Placement density of T3 (the same box without regions).

The goal box
------------

T1 is the plan's structure at the goal's box: rows 0 to 3 with the slip
controller in the west arm's region, one lane row in each north strip, and
the bands of P1 outside the regions. Every region started at a sound
utilization (40.0% for the cells without a region, 58.7% and 65.6% in the
lower and bottom strips, 33.7% in the west arm), but the cells without a
region, which have only the three-row bands, the 25 um of rows in each gap and
the south and west bands of the west arm, did not spread. Their overflow rose
from 0.50 at iteration 240 to 0.96 at 1,550, the density penalty grew to
5e20, and the total wirelength stood at 14 m (1.9 m at iteration 240)::

     2300 |   0.7033 |  1.345780e+07 |   +4.39% |  6.04e+19 |

We stopped it at iteration 2,380. Its first run, with regions over the whole
strips, had stopped at once on GPL-0301 (above).

The review's crossing count settles the goal box for this structure without
a placement: at least 287 nets leave the west arm northward, and the west
corridor and west gap above it carry 191 tracks (P2). The goal box is the
fourth attempt at the goal and the first with the plan's placement; none of
the four routed.


The 2290 um box
---------------

T2 gives the west gap all but 55 um of the width between the columns (136.77
um, 385 tracks with the west corridor) and the bottom strip 26 rows for the
nets that turn east (P2, P3). After legalization 97 to 99% of each north lane
row sat inside its strip, and the first macro level was crossed by 171 nets,
29 fewer than in release 1.1. The layout is still far worse:

* The lanes spread over their whole strip. Each strip region is about 2,240
  um long and 27 to 34 um of rows tall, and the global placer spreads a
  region's cells to its target density. The bounding boxes of the 16 north
  lanes ran 447 to 1,805 um along their strips at 38 to 71 um tall, where a
  lane holds about 8k um2 of cells. Global placement inflated the cells by 99% for routability
  (release 1.1: 6.8%), the wirelength doubled to 7.49 m, and met1 and met2
  ran at 92% and 103% of their capacity.
* The slip controller shared the west arm's region with four lane rows, and
  the position macro stood at the notch line with no rows above it. 641 of
  its 3,611 cells were placed in the bottom strip, and the loop missed by
  1.966 ns after placement (release 1.1: +0.956 ns).

Where the overflow sat (``flow/congestion.tcl`` on the congestion report of
each global route, the largest areas; the report lists a sample of the
congested gcells, so the sums fall short of the totals):

=================================== ============ ============
area                                T2           T3
=================================== ============ ============
level 0, across a macro (V, H)      3,997, 3,754 4,597, 2,528
level 1, across a macro (V, H)      2,035, 2,579 2,461, 2,433
in the notch (H, V)                 2,384, 1,922 3,955, 2,139
west arm, beside the position       2,552        390
macro (V)
west arm, west corridor (V)         2,417        1,085
level 0, west gap (V)               1,395        500
bottom strip (H)                    1,086        561
=================================== ============ ============

The same box without regions (T3) overflowed by 38,372: the smaller west arm
spilled lanes north, 271 nets crossed the first level, and global routing
took them over ring macros 0 to 2 and through the notch. Bound or not, the
2290 um box does not route, and the data-flow structure routes worse than
the free placement that release 1.1 uses.


Outcome
-------

No trial beats release 1.1, so its outline stays the default and the
release, and the die-area goal stays pending. Counting the three layouts of
``runs/17``, the goal box has now been tried four times, and the plan's
structure once at the goal and once at 2290 um. What limits the outline:

* the tracks across the macro levels beside the west arm (P2), which the
  goal box cannot give to the nets that leave the west arm;
* the strips between the macro levels, which are too thin to hold a lane row
  without stretching it, so the data-flow placement doubles the wirelength;
* the global placer with several bound regions: two of the three runs with
  the bands of P1 did not converge (T1, T4; T2 did), each time in the cells that
  belong to no region.

What was not run
----------------

* T4 (T2 with the slip controller in a region of its own above the position
  macro, 90 um below the notch line) was started to judge P8. Its global
  placement failed as T1's did: the overflow of the cells without a region
  rose from 0.42 at iteration 450 to 0.87 at 640, and the wirelength from
  2.4 m to 13 m. We stopped it at iteration 1,876, so P8 stays open.
* T2's and T3's global-route stages were still in the repair that follows
  the global route after about two hours and
  were stopped, so their timing after global routing is not recorded.
* No trial between 5,313,469 and 5,549,307 um2 was run. T3's overflow sits
  over the first two macro levels and in the notch, where release 1.1's box
  has 28 um more width in the west gap, 43 um more bottom strip and a 106 um
  wider west arm. Each of these was sized in ``runs/17`` and ``runs/20`` for
  its own overflow, so a box between the two is expected to overflow at
  those places again; this was not run.
* The regions' lanes could be held in shorter, taller boxes (one box a lane)
  instead of whole strips. That needs taller strips, so a taller box than
  T2's.

