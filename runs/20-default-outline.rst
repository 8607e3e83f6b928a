The sized outline run to detailed routing
=========================================

The best sized outline of ``runs/17-outline-attempts.rst`` (core 2317.94 x
2371.84 um, die 5,549,307 um2, 27.9% at synthesis) overflowed global routing
by 1,258, almost all of it in the west arm below and beside the position
macro. This record gives the runs that followed from that congestion map, and
the first run of that outline through detailed routing.

Every probe ran with 4 threads from a copy of one synthesis and scan database,
in a build folder of its own, through placement and the clock tree, and then
globally routed the database of the tree with the layer adjustments of the
global-route stage (``flow/route_probe.tcl``). Overflow is the total over met1
to met4; ``flow/congestion.tcl`` sorts it by region. Utilization after
placement is ``flow/check_floorplan.tcl`` on the placed database.

Runs
----

======= =================================================== ======== ======= ====================== ======== ==========================================
run     change from the best sized outline                  placed   slip    placed utilization:    overflow where it sat
                                                            WNS, ns  loop,   total, west arm,
                                                                     ns      north arm, corner
======= =================================================== ======== ======= ====================== ======== ==========================================
r3      lane row 3 added to the bottom strip's region       +0.807   +1.027  34.6, 54.4, 22.0, 58.0 1,403    below the position macro (521), west
                                                                                                             corridor (293), beside it (256)
r1, r2  west-edge pins between the position macro and ring  +0.364   +2.299  34.3, 51.4, 23.5, 60.6 1,887    west corridor by the pins (795),
        macro 0 (r1 also with lane row 3's region)                                                           beside the position macro (429), notch
                                                                                                             (318)
g1      lane regions bound through groups                   (a)                                     (a)      global placement diverged (GPL-0307)
h1      target density 0.55 (0.66 before)                   +0.327   +1.449  34.8, 50.5, 24.9, 52.7 818      below the position macro (257), beside
                                                                                                             it (219), west corridor (53)
5f448a4 target density 0.50, regions removed; 8 threads     (b)              (b)                    4,000    across ring macros of level 0 (2,443),
                                                                                                             beside the position macro (307)
p1      d4e52b9's changes (below) with a 486 um passage     +0.309   +1.358  34.6, 49.5, 22.9, 51.6 0        none
======= =================================================== ======== ======= ====================== ======== ==========================================

(a) no placement. (b) not recorded: the run was stopped at its global route
and its folder reused.

Placement regions
-----------------

r1 and r2 gave the same global route to the last track, although r1 put the
four lanes of row 3 in the bottom strip's region and r2 did not. The
placement regions had never been bound: the floorplan added each lane's
instances to a region with ``dbRegion::addInst``, and this OpenROAD honours a
region only for the members of a group of that region (``dbGroup``). Neither
global nor detailed placement saw them, so the lanes went where their nets
pulled them. In r2 (cell counts of each lane row; the west arm is west of the
notch and below its top, 936.56 x 796.96 um):

=== ====== ================ =================
row cells  centre, um       in the west arm
=== ====== ================ =================
0   4,428  (427, 147)       4,428
1   4,428  (559, 529)       4,378
2   4,428  (647, 852)       1,112
3   4,428  (724, 707)       3,214
4   4,428  (829, 553)       3,382
5   4,428  (814, 135)       4,380
6   4,426  (879, 892)       908
7   4,428  (890, 543)       4,000
=== ====== ================ =================

So the lanes of rows 4, 5 and 7, meant for the strips of the north arm, sat in
the west arm, next to their input registers. The regions of the three attempts
at the goal, of every sized outline and of the signed-off 2589.44 um
floorplan were built the same way, the slip controller's too, and so had no
effect either (read from their scripts, not measured in each).
Bound through groups (g1), global placement set each strip's target density
below zero ("Target density 0.6600 is too low for the available free area.
Automatically adjusting to uniform density -0.0300") and diverged 360
iterations in. Commit 5f448a4 took the regions out together with the switch
of the default to the sized outline; that switch was reverted (below), so the
region scripts stand in the flow again, without effect.

West-edge pins above the position macro
---------------------------------------

r1 and r2 moved the west-edge group (encoder, register port, clocks, resets,
82 pins) from below the position macro to the stretch between it and ring
macro 0, beside the slip controller. The overflow rose from 1,403 to 1,887:
the pins' nets now crowded the west corridor there (795), and the wiring to
the register-file bits in the west arm cut through the notch (318). The pins
stay below the position macro.

Target density
--------------

At 0.66 the placer packed the passage beside the position macro (63% of its
free area in the best sized outline) and the corner round the west-edge pins,
while the north arm held 22%. At 0.55 (h1) the west arm fell from 54.4% to
50.5% and the overflow from 1,403 to 818. At 0.50 (commit 5f448a4, the first
run of the new default, 8 threads) the cells spread north over the first
macro level, and global routing after the tree overflowed by 4,000 (met1 98,
met2 2,546, met3 211, met4 1,145), 2,443 of it across the ring macros of that
level. Global placement gave the same wire length at 4 and 8 threads iteration
by iteration (h2 at 0.50, stopped), so the probes at 4 threads stand for the
flow at 8.

What h1 left: 256 of the 818 in the corner below the position macro, nearly
all vertical, between the 82 west-edge pins two tracks (1.36 um) apart, and
up to 26 vertical tracks a gcell row in the passage where it starts, beside
the lower part of the position macro (y 250 to 400 um).

The run of commit d4e52b9
-------------------------

Commit 5f448a4 made the sized outline the flow's default (its scripts in place
of those of the 2589.44 um floorplan, the settings merged, the regions out),
and commit d4e52b9 put into one run every change that h1's map supports:

* target density 0.55, the best of 0.50, 0.55 and 0.66;
* the passage 30 um wider (466 um): 26 tracks at 2.39 adjusted vertical
  tracks per um need 11 um, and the cells that the placer puts in a wider
  passage need their share. The box is unchanged, so the notch becomes
  1357.00 x 807.84 um (still a fifth of the box) and each middle strip
  65.36 um;
* the west-edge pins three tracks (2.04 um) apart, 165 um of the 212 um
  below the position macro.

Floorplan report: core 2317.94 x 2371.84 um, die 5,549,307 um2, west arm
960.94 um, free area 1,304,469 um2, utilization 27.9% at synthesis.

``make signoff`` ran on a clean clone of d4e52b9 (empty ``build/``, 8
threads), started at 13:44 UTC:

================= ======= ===============================================================
stage             time, s figures
================= ======= ===============================================================
place             2,132   WNS +0.327 ns, TNS 0, slip loop +1.205 ns; placed utilization
                          34.7% (west arm 49.9%, north arm 23.8%, inside corner 50.8%;
                          ``flow/check_floorplan.tcl``, 0 failures)
cts               107
grt               3,078   overflow 211 after the tree (met2 4, met3 75, met4 132; the
                          congestion report's gcells beside and below the position
                          macro); repair_design resized 7,017 cells and added 1,131
                          buffers for 7,562 slews; then WNS +0.206 ns with the 0.3 ns
                          margin unmet (RSZ-0062), hold -0.078 ns, slip loop +0.206 ns,
                          short of its 0.51 ns margin
route             (a)     first detailed route, 20 iterations: 66 markers (49 shorts, 17
                          spacing, on met1, met2 and met3), all in one patch 3.8 to
                          56.5 um from the west edge and 76 to 118 um from the south
                          edge, at the west-edge pins, on nets of the slip
                          controller's position registers and of buffers;
                          579 nets over the antenna ratio, whose repair was running
================= ======= ===============================================================

(a) the stage had not ended when this record was written (17:02 UTC): the
detailed route after the first antenna repair, which started at 25,829
markers, stood at 1,500. The run was stopped with the session.

Since global routing still overflowed (211) and the first detailed route left
shorts, the switch of the default was reverted: the signed-off 2589.44 um
floorplan is the flow's default again, and the sized outline runs as before
from ``flow/floorplan_compact.tcl``, now with ``flow/compact_density.tcl``,
which holds the three changes of d4e52b9 and rebuilt its floorplan exactly
(same report).

The passage 20 um wider again
-----------------------------

Probe p1 (4 threads, from commit 2be9af1, where the sized outline was the
default) took d4e52b9's settings with a 486 um passage, for the 211 of
overflow left beside and below the position macro. The notch becomes
1337.22 x 821.44 um (a fifth of the unchanged box) and each middle strip
58.56 um. The global route of the tree's database had **no overflow** on any
layer, with placed WNS +0.309 ns, TNS 0, the slip loop +1.358 ns, the pointer
copies +8.950 ns and the read capture +4.043 ns; placed utilization 34.6%
(west arm 49.5%, north arm 22.9%, inside corner 51.6%).
``flow/compact_density.tcl`` now holds the 486 um passage and rebuilds p1's
floorplan exactly (same report). It has not been routed in detail. The
markers that d4e52b9's first detailed route left at the west-edge pins are
not addressed by it. In d4e52b9's database after global routing, the window
of the markers (0 to 60 um from the west edge, 70 to 125 um up, 27 of the
west-edge pins) holds 240 cells with 2,750 um2 in its 3,300 um2 (83%): 102
delay cells (``dlygate4sd3_1``) of hold repair, 17 port buffers (``buf_4``),
26 scan flops and their logic. The hold cells of the west-edge inputs are
legalized next to the pins that they delay, so that corner needs either
fewer of them there or room kept free for pin access.

The frozen check, tried again
-----------------------------

``signoff run signoff/etowah_tdi_78.toml --only frozen`` (signoff 1.6d, own
output folder) on the databases of the release run of commit de506a6, where
the ECO touched no instance: "OPEN frozen 0 of 1 items passed; error run:
frozen.start is the final layout itself", as before. The row stays in
``signoff/pending``.
