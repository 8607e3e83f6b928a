Mended RTL: nets across ring macro 7, and taller strips
=======================================================

The run
-------

A clean clone of commit 3a6d6df (the flow inputs of commit b49284e with the
new cases) ran ``make signoff NUM_THREADS=8`` from 00:51 with an empty
``HOME`` and a new, empty ``build/`` under ``/var/cache``. It was stopped at
03:16, after the route stage's first detailed route.

=========== =========== ======================================================
stage       time, s     result
=========== =========== ======================================================
synth       69          44,022 cells
place       3,953
cts         201
grt         1,612       +0.131 ns setup, -0.072 ns hold after repair
                        (estimate); overflow 713 before repair (met1 119,
                        met2 182, met3 205, met4 207)
route       stopped     first detailed route, 20 iterations in 45 minutes:
                        28,744, 11,996, 10,501, 2,674, 1,063 ... 138 markers;
                        685 nets then failed the antenna check
=========== =========== ======================================================

Every figure that both runs recorded is the same as in the 12-thread run of
``runs/34``: the cell count, the global-route slack, the overflow layer by
layer, the 138 markers of the first detailed route and the 685 antenna nets.
Placement, global route and the first detailed route of this netlist came out
the same at 8 and 12 threads, so the run was stopped rather than made to
repeat ``runs/34``'s later routes (153 and 219 markers).

Cause
-----

All 138 markers lie within 200 um of the south-west corner of ring macro 7,
where the east gap meets the lower strip (x 1600 to 1800, y 1400 to 1600 um).
They are shorts and spacing errors against the macro's obstructions on four
nets:

========================== ======= ===================================================
net                        markers pins
========================== ======= ===================================================
``delaynet_1_clk_smp``     51      clock slew buffer in the lower strip, two delay
                                   buffers in the upper strip
``net16545``               43      repeaters of ``u_ring.new_entry[265]`` (bank 6's read
                                   capture), lower strip to the east gap
``net18325``               35      repeaters of ``u_ring.row[244]``, lower strip to the
                                   upper strip
``delaynet_3_clk_smp``     17      as ``delaynet_1_clk_smp``, and a leaf buffer in the
                                   north strip
========================== ======= ===================================================

The global route had sent these nets straight across the macro. Of the 541
units of overflow in ``congestion.rpt``, 376 lie on cells of zero capacity,
347 of them at the east gap's mouth into the lower strip. A global route of
the tree database in a separate session put guides of 12 nets inside ring
macros 6 and 7: the two clock delay nets, the gated clocks of banks 6 and 7,
and repeater nets from the east gap into the strip. The detailed router keeps
to the guides and shorts against the macro. The reroute stage cannot mend
``delaynet_1_clk_smp``: its new guide is the box of its pins, and that box
lies inside the macro's width, with no way round.

Release 1.2's placement of the RTL before the mends overflowed by 339 at the
same mouths and routed clean. Which of the mends' 110 cells tipped the
lower strip was not traced.

Probes of the global route
--------------------------

On the tree database, in sessions of their own at 2 threads, without timing:

========================================== ============ ========== =============
global route                               overflow in  at zero    nets inside
                                           the report   capacity   a macro
========================================== ============ ========== =============
as the grt stage                           540          383        12
clock nets on met2 to met4 (now met3-met4) 459          304        12
region adjustment 0.0 on the gaps          6,207        5,778
region adjustment 1.0 on the gaps          26,301       25,063
========================================== ============ ========== =============

Clocks on met2 lower the overflow but leave the same crossings. Both region
adjustments made it far worse (the command's scale was not traced), so neither
is used.

Floorplan probes
----------------

Three floorplan settings were each placed and globally routed from an empty
``build/`` at 8 threads, in clones of their own (``make grt``), and judged by
the overflow of the grt stage's global route:

======================== ============================== ======= ======== =================================
settings                 change                         placed  overflow where
                                                        WNS, ns
======================== ============================== ======= ======== =================================
release 1.2's            none                           +0.271  713      east gap's mouth into the lower
                                                                         strip
``east_gap_64.tcl``      east gap 79.2 um, west gap     +0.268  1,112    the same mouth (750 at zero
                         140.7 (share 0.64)                               capacity)
``channel_soft.tcl``     soft placement blockages over  +0.315  4,772    along the lower strip and the
                         the strips between the levels                   first level, every column
``channel_soft_gap_64``  both                           +0.369  4,975    as above
``outline_2318.tcl``     lower and upper strips 69.44   +0.547  354      41 in the report, 3 at zero
                         um, bottom strip 107.48 (four                   capacity; none at the mouth
                         rows each from the bottom)
======================== ============================== ======= ======== =================================

A wider east gap adds vertical tracks, but the mouth ran out of horizontal
ones, so the same nets crossed the macros. The soft blockages moved the
strips' cells away from the macro pins that they serve, along the strips and
into the first level's rows, and their nets then loaded the whole strip.

The taller strips are the cure. The lower strip's mouth had run out of
horizontal tracks, and the bottom strip, which gave up eight rows, had no
overflow. Its global route overflows by 354 (met1 10, met2 7, met3 139, met4
198), about release 1.2's 339, and its congestion report lists 41 units
against 541, only 3 of them at zero capacity. The tree stage read -0.076 ns
of setup. After the global-route stage's repair (1,805 s in all) the estimate
is -0.064 ns setup, -0.085 ns TNS and -0.028 ns hold, the worst path in the
slip controller's loop (``slip_loop_slack_ns -0.064``); release 1.2 stood at
+0.099 and +0.023 ns there. The post-route rounds and the close stage have met
larger misses, but this is not yet timing met at global route. These settings are now
the flow's default (``flow/outline_2318.tcl``), and the three others are in
``flow/trials/``. The trials ran in clones of commit 838435c with the
settings edited in, the values that the committed files hold.

Not done
--------

The taller strips were judged at global route only. The route, reroute, close,
final and ECO stages, both sign-off runs, the views, the pin table and the
picture of the new RTL were not reached. The global-route probes on the tree
database ran without timing in a scratch session and are not in the tree.
