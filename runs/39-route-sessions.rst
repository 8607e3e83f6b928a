Mended RTL: each detailed route in a session of its own
=======================================================

The run
-------

A clean clone of commit c6539e3 ran ``make grt NUM_THREADS=8`` from 22:38
with an empty ``HOME`` and a new, empty ``build/`` under ``/var/cache``.
Commits 247ffb5 and 5d5f21d were pulled into the clone while its placement
ran; they change only the stages from detailed routing on. When the global
route had ended, the same clone ran ``make signoff NUM_THREADS=8
ROUTE_THREADS=14`` on the same ``build/`` from 23:50; every stage up to the
global route was up to date.

Commit 247ffb5 makes the first detailed route a stage of its own
(``droute``, ``flow/droute.tcl``). The route stage (``flow/route.tcl``) then
runs each later detailed route in an OpenROAD session of its own
(``flow/route_session.tcl``), after the antenna repair or the post-route
repair (``flow/route_repair.tcl``) of the session before, which removes the
wires of every net whose pins it changed. Commit 5d5f21d locks every placed
cell while ``repair_antennas`` runs and lets it insert diodes only.

=========== =========== ======================================================
stage       time, s     result
=========== =========== ======================================================
synth       42          44,022 cells (``synth.v`` MD5 ed92630b..., as in
                        ``runs/36`` to ``runs/38``)
place       2,812
cts         129
grt         1,323       -0.064 ns setup, -0.085 ns TNS, -0.028 ns hold after
                        repair (estimate); overflow 354 before repair (met1
                        10, met2 7, met3 139, met4 198)
droute      1,501       20 iterations at 14 threads: 27,597, 10,613, 9,629,
                        2,090, 579 ... 61, 123, 4, 0 markers, every count as
                        in ``runs/37`` and ``runs/38``; the detailed route
                        took 23 minutes
route       12,443      21 sessions below, 3 h 27 min: antenna rounds took
                        701 nets to none; the post-route repair ended after
                        three rounds with -3.436 ns setup, -3.440 ns TNS,
                        +0.025 ns hold and 60 pins over 0.75 ns at the slow
                        corner, and 1 marker left by the last detailed route
reroute     541         1 marker on 2 nets; routed again with 0 markers and
                        no antenna violation
close       stopped     round 0 on sign-off's timing: -3.436 ns setup
                        (functional mode, slow corner), +0.025 ns hold, 60
                        slew and 1 capacitance pins over their limits, port
                        register ``u_ring.sum_data[2]`` 1.483 ns from the
                        mean clock arrival (limit 0.4 in the flow); round 1
                        touched 156 instances (23 clock delay cells, 355 nets
                        routed again); its detailed route ended with 0
                        markers, and after 13 diodes on 5 antenna nets the
                        detailed route in the same session began from 821
                        markers and was stopped at 74, in its iteration 6
=========== =========== ======================================================

Every figure up to the global route equals ``runs/38``'s.

Trials on the global-route database
-----------------------------------

Before the route stage ran, ``flow/route_session.tcl`` was tried in a
scratch session on this run's global-route database, at one thread, with
the antenna check reading the global route's wires (1,271 violations):

- After ``global_route -start_incremental`` and ``-end_incremental``, as
  ``eco/route.tcl`` loads the global router, the repair inserted 2,308
  diodes and its reroute then stopped on GRT-0183 (heap underflow in 3D maze
  routing) on ``net22928``, a net between two hold delay cells. The same
  happened without the layer adjustments, and with ``-allow_congestion``.
  Without the two ``global_route`` calls the repair ended.
- The repair's legalizer moved 2,753 placed cells by up to 11 um, so that
  6,047 nets changed pins. With every placed cell locked during the repair,
  no cell moved; with ``-diode_only`` too, 2,658 diodes went on 1,271 nets,
  which were the only nets changed.

Commit 5d5f21d takes both findings into the route stage. The repair on the
detailed routes, which the stage runs, was not tried apart from the run.

Route-stage sessions
--------------------

Each row is one session of ``flow/route_session.tcl`` (a detailed route of
the nets without wires, then the antenna check and repair) or of
``flow/route_repair.tcl``. Times are the sessions' log times; markers are
the detailed router's, after its first iteration and at its end.

========= ======== ====== ============ ======== ========= ======== ================================
session   ended    min    nets without markers  antenna   diodes   nets left without wires
                          wires        first,   nets
                                       last     after
========= ======== ====== ============ ======== ========= ======== ================================
first_0   00:15    1      none         no route 701       2,287    1,058
first_1   00:40    24     1,058        15,234,  44        319      92
                                       0
first_2   01:02    22     92           6,280, 0 10        84       24
first_3   01:16    14     24           1,699, 0 3         40       5
first_4   01:19    3      5            420, 0   2         31       3
first_5   01:22    3      3            252, 0   1         44       4
first_6   01:25    3      4            238, 0   0
repair_1  01:28    3                                               987 (401 instances changed)
repair1_0 01:49    21     987          9,474,   46        134      64
                                       0
repair1_1 02:09    20     64           4,507,   1         4        4
                                       0
repair1_2 02:15    6      4            557, 0   1         1        1
repair1_3 02:18    3      1            182, 0   0
repair_2  02:20    2                                               451 (211 instances changed)
repair2_0 02:38    18     451          2,968,   15        31       28
                                       0
repair2_1 03:07    29     28           2,430,   0
                                       0
repair_3  03:09    2                                               148 (47 instances changed)
repair3_0 03:18    9      148          1,201,   5         12       9
                                       0
repair3_1 03:40    23     9            1,039,   0
                                       1
repair_4  03:42    2                                               none: the stage ends
========= ======== ====== ============ ======== ========= ======== ================================

The route stage put in 2,987 diodes in all. A detailed route of a few
nets in a new session still began from hundreds to thousands of markers in
its first iteration (238 for 4 nets, 2,430 for 28), and took 3 to 29
minutes; the sessions that routed 24 nets or more took 14 to 29. Its last
iterations ran on about one thread, as in ``runs/38``.

Post-route repair rounds
------------------------

Setup and hold in ns on the round's extraction at the slow and fast
corners, pins over 0.75 ns at the slow corner (``build/flow/route/repair_N.log``):

===== ======== ======== ===== ==================================================
round setup    hold     slew  repair
===== ======== ======== ===== ==================================================
1     -0.564   -0.101   115   187 driver sizings in three passes, 32 buffers
                              beside hold cells, 72 repeaters, 8 resized for
                              setup, 102 hold buffers; 401 instances changed
2     -2.356   -0.206   193   26 drivers sized, 5 buffered, 29 repeaters, 35
                              resized for setup, 76 hold buffers; 211 changed
3     -3.225   +0.005   75    15 drivers sized, 1 repeater, 30 resized for
                              setup, 5 hold buffers; 47 changed
end   -3.436   +0.025   60    none: three rounds done
===== ======== ======== ===== ==================================================

Each round's repair met its own estimate (round 3 ended at +0.003 ns on
``u_slip.gap_e1``), and each routed result read worse. The pins over
0.75 ns at the end are mostly in the slip controller, beside the position
macro (``u_slip.g3093/B`` and ``u_slip.g3084/Y`` at 1.574 ns, ``u_slip.g3218/A``
at 1.442 ns), and the repair of round 3 began from ``u_slip.gap_e1`` at
-1.906 ns. Where the nets of those pins run was not read.

Detours of the incremental global route
---------------------------------------

Round 1 sized two repair buffers, ``wire18352`` and ``wire18694``, from
``buf_6`` to ``buf_12``, so that their nets ``net18351`` and ``net18693``
lost their wires. The incremental global route at the end of the round
gave ``net18351``, whose two pins lie 340 um apart in x and 258 um in y,
211 guides over a box of the whole core's width and 1,242 um of height, and
the detailed router followed them: round 2 read 6.641 ns of slew at the
load, on a routed path of about 6.2 mm, and 4.407 ns on ``net18693``. Round
2 put repeaters along those paths (six on ``net18351`` between 3,849 and
6,195 um along it). The ECO rounds give such nets the box of their pins as
guides (``detour_guides`` in ``eco/guides.tcl``); the route stage's repair
rounds do not, and this run was left as it was.

Not done
--------

The run was stopped at 04:13 in the close stage's first round, so that
its records land on time; the close stage's database and every stage after
it were not written. The final, GDS and ECO stages, both sign-off runs, the
views, the pin table, the picture and the area breakdown of the mended RTL
were not reached. The last finished and signed-off layout is release 1.2's
(``runs/33``), of the RTL of commit e7c0d77 before the mends. No script under
``eco/`` became unneeded: each serves the close and 78 MHz stages. The
session logs of the route stage are not in the tree.

Commit 5d5f21d passed a CI dry run in a clean clone with an empty ``HOME``
(``ci: 11 passed, 0 failed``).
