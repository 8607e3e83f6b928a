The area levers of record 29: the global-route slew margin and the reset tree
=============================================================================

Record 29 traced most of the growth of the cell area, from 363,376 um2 at
synthesis to 537,324 um2 on the final database, to slew repair at a 40%
margin in the global-route stage, and the ring's worst 78 MHz paths to the
chain of about 40 repeaters on the sample-domain reset. This record tries
both fixes on release 1.1's layout (the sized outline, no region).

Every trial starts from the databases of record 29's rebuild of release
1.1's flow inputs (commit bb3a47a, 8 threads): the global-route trials from
its clock-tree database, the tree trials from its global placement
(``place/global.odb``, which the place stage writes after global placement
and scan stitching and before any repair). The trials' settings are in
``flow/trials/``; the tree is ``flow/fanout_trees.tcl``, which the place
stage sources when ``fanout_tree_nets`` names a net (none by default). The
tree trials run the place stage's own commands from that database on
(``flow/trials/place_from_global.tcl``, the place stage's script from the
``BUFFER TREES`` section on, unchanged), and then ``make close -o place``.

Global-route slew margin
------------------------

``flow/grt.tcl`` repairs slew with ``repair_design -slew_margin 40``, to
0.45 ns of the 0.75 ns limit. The margin is now the setting
``grt_slew_margin`` (40 in ``flow/outline_2318.tcl``, unchanged). The
placement stage uses 20, the route stage repairs every pin over 85% of the
limit on extracted parasitics (``post_route_slew_limit``), and the close
stage every pin over 0.70 ns on sign-off's extraction, so two values were
tried against 40: the placement stage's 20 (``slew_20.tcl``), which keeps
each stage's aim below the next stage's trigger, and 0 (``slew_0.tcl``),
which leaves every margin to the later stages. Each ran the global-route
stage alone on the rebuild's clock-tree database, at 4 threads.

============================= ========= ========= =========
global-route stage            margin 40 margin 20 margin 0
============================= ========= ========= =========
slew violations found         7,510     1,219     220
cells resized                 6,952     1,065     161
buffers inserted              1,212     528       360
cell area after the stage     531,725   495,729   490,646
hold cells in the database    1,793     1,773     1,765
setup after the repair, ns    +0.392    +0.284    +0.305
setup at the end, ns          +0.392    +0.099    +0.099
hold at the end, ns           +0.050    +0.023    +0.023
slip loop, ns                 +0.401    +0.099    +0.099
stage time, s                 4,574 (8) 878 (4)   771 (4)
============================= ========= ========= =========

The global route before the repair is the same in all three (overflow 339,
3.68 m). Cell area is without taps and fill, in um2. Margin 20 saves
36.0k um2 at this stage and margin 0 another 5.1k. At both smaller margins
the setup repair ended near 0.3 ns, and the slip loop then lost about 0.2 ns
in the legalization and incremental global route that follow the hold
repair; at 40 it lost nothing. The stage ran five times faster.

Margin 20 was taken through the route, reroute and close stages
(``make close -o grt NUM_THREADS=8 FLOW_SETTINGS=flow/trials/slew_20.tcl``),
result below.

The resizer's count of hold cells
---------------------------------

Record 29 counted 1,834 hold cells on the final database by name, against
1,649 in the tools' logs. The databases of the rebuild hold 1,565 after the
tree stage, 1,793 after global routing, 1,833 after the route stage and
1,834 after the close stage, where the logs report 1,565, 84, 21 and 1. At
margin 20 the global-route stage's hold repair reported ``Inserted 2 hold
buffers`` while its table gave +0.1% of area, and the database gained 208
``dlygate4sd3_1`` cells named ``hold*``. The resizer's own count falls short
of what it inserts; the database's count stands.

Buffer trees for the wide nets
------------------------------

``flow/fanout_trees.tcl`` splits a net's loads by location, halving the
longer side of each group's bounding box at the median, until no group has
more than 24 pins, and drives each group from a ``buf_4`` at its centre. The
buffers' inputs are then grouped the same way, at most 8 a group, with a
``buf_8`` each, until the net drives no more than 8. The repair that
follows sizes them and adds repeaters on the wires between the levels.

First trial (``area_trees.tcl``): trees on the sample-domain reset, on
``scan_en`` and on ``test_mode``, with the global-route margin at 20, 7
threads:

====================== ===== ====== ======= ==================================
net                    pins  levels buffers wire (placed, half-perimeter)
====================== ===== ====== ======= ==================================
``smp_rst_n``          1,193 2      72      26.2 mm, against 16.0 mm as a chain
``scan_en``            4,954 3      292     66.1 mm, against 31.9 mm
``test_mode``          267   2      18      21.7 mm, against 14.9 mm
====================== ===== ====== ======= ==================================

Placement met setup by 1.051 ns without any setup repair. Record 29's
rebuild repaired 260 endpoints there to +0.316 ns, the worst of them at a
flop's scan enable, which ``scan_en`` drives; the flow times those paths at
placement only. The global route overflowed by 882 (met2 491,
met3 163, met4 210, met1 18), against 339, with 3.83 m of wire (+4%), over
the first macro level where the west gap enters it (``flow/congestion.tcl``:
146 overflowing cells across ring macro 0, 80 in the west gap). The run was
stopped at the start of the route stage. ``scan_en`` and ``test_mode`` are
held constant in both sign-off modes, and the flow leaves ``scan_en`` untimed
after placement, so their trees buy no slack, and cost 41 mm of wire into
the crossings that limit the outline.

Second trial (``area_reset_tree.tcl``): the reset tree alone, margin 20, 7
threads:

=========================== =========== ===========
figure                      rebuild     reset tree
=========================== =========== ===========
placed WNS, ns              +0.316      +0.337
cell area, placed           430,114     429,636
cell area, tree stage       483,285     482,165
global route overflow       339         295
global route wire           3.68 m      3.69 m
cell area, global route     531,725     493,555
setup at global route, ns   +0.392      +0.245
hold at global route, ns    +0.050      +0.052
worst recovery, global      +0.392      +1.95
route, ns
=========================== =========== ===========

At global routing the reset reaches the write enable of ring bank 5 8.36 ns
after the synchronizer's clock-to-output, through 13 buffers and repeaters
and one hold delay cell (1.21 ns) that the removal check at the fast corner
called for; as a chain it took about 10 ns to the sum registers. The trunk
from the bypass gate to the eight second-level buffers crosses the die, so
the repair still puts about seven repeaters on it.

The route stage of the reset-tree trial ended on a check of the flow: the
parasitics reader dropped 1,001 nodes of 53 tree nets::

    [WARNING STA-1652] .../route/slow.spef line 229761, pin smp_rst_n_tree1_3_16083:192 not found.
    route: a constraint matches nothing

``flow/fanout_trees.tcl`` had given each tree buffer and its output net the
same name, and a SPEF node ``name:index`` of such a net reads as a pin of
the buffer. The script now names them apart (``..._buf_N`` and
``..._net_N``). The trial's routed database took the fix by renaming its 72
tree nets (``flow/trials/rename_tree_nets.tcl``; the layout is unchanged),
and its reroute and close stages then ran (``make close -o route``). Its
route stage's own repair rounds read those 53 nets without their wires.

Through routing and the close stage
-----------------------------------

Both trials were taken through the route, reroute and close stages, at 8
threads (margin 20) and 7 threads (reset tree). Cell area is without taps
and fill, antenna diodes included, in um2.

=============================== =========== =========== ===========
route stage                     rebuild     margin 20   reset tree
=============================== =========== =========== ===========
stage time, s                   6,331       7,514       about 6,000
round 1: setup / hold, ns       -0.555 /    -0.141 /    -0.080 /
                                -0.032      -0.019      -0.057
round 1: pins over 0.75 ns      48          165         96
repeaters on routed wires       23          81          73
last round: setup / hold, ns    -0.020 /    -0.000 /    +0.086 /
                                +0.027      +0.006      +0.022
last round: pins over 0.75 ns   24          87          62
router markers after the stage  51          0           0
cell area, routed               537,278     502,478     500,442
=============================== =========== =========== ===========

The slew repair of the global-route stage at 40 had sized up the drivers
of many nets that reach the limit only once routed. At 20, the list of the
route stage's round 2 (76 pins) is led by the read capture of ring macro 6
and then by small gates of the ring's stage logic and the slip controller
(``nand2_1``, ``nor2``, ``o21ai`` drivers), and its round 2 added no repeater:
the route stage's repair puts repeaters on long routed wires only, and
sizes no driver. They are left to the close stage,
which sizes drivers of pins over 0.70 ns in rounds without new macro
buffers.

The close stage's rounds (``close/rounds.rpt``; setup and hold in ns at
13.333 ns on sign-off's extraction, slew and capacitance pins over their
limits, port skew in ns):

===== ================================ ================================ ================================
round rebuild (margin 40, chain)       margin 20                        reset tree, margin 20
===== ================================ ================================ ================================
0     -0.020 / +0.028, 24 slew, 7 cap, -0.000 / +0.006, 87 slew, 5 cap, +0.086 / +0.022, 62 slew, 2 cap,
      skew -0.846                      skew -0.825                      skew -0.432
1     +0.311 / +0.015, 24 slew, 0 cap, +0.499 / +0.030, 87 slew, 0 cap, +0.714 / +0.012, 64 slew, 0 cap,
      skew -0.395                      skew -0.396                      skew +0.400; 49 clock delay
                                                                        cells
2     +0.311 / +0.028, 4 slew, 1 cap   -2.102 / +0.029, 107 slew, 5     -3.741 / +0.022, 37 slew, 2 cap;
                                       cap; 51 drivers sized up, 190    40 drivers sized up, 157 cells
                                       cells moved, 477 nets routed     moved, 420 nets routed again
                                       again
3     +0.311 / +0.028, 4 slew, 0 cap   stopped by the stage's time-out  -14.393 / -0.170, 152 slew, 13
                                       (6,600 s) in its detailed route  cap; then stopped by hand
4     +0.311 / +0.028, 0 slew, 0 cap;  not run                          not run
      kept
===== ================================ ================================ ================================

Both trials failed in round 2 the same way. In the margin-20 trial the path from ring macro 6's read capture
to macro 7's write data lost 2.1 ns on one net, ``_01330_`` from ``g1239``
(``nand2_1``) to ``g1254``: its pins stand 142 um apart (108 um before the
round moved them), and routed again it carried 0.444 pF, so that its slew
reached 7.1 ns. The detour lies in the strip between ring macros 6 and 7,
where the read capture of macro 6 already breaks the slew limit. In the
reset-tree trial a ``nor2_1`` (``g2890``) into macro 6's read capture
carried 0.393 pF once routed again, with an 11.2 ns slew (-3.741 ns). The close
stage's rounds were not made for about 90 driver sizings: each sizing frees
and moves neighbours (finding F16) and routes their nets again in a crowded
strip.

The reset tree's gain shrinks on sign-off's extraction. The worst recovery
check (the ``asynchronous`` path group of ``setup_func_slow.rpt``) reads
+0.900 ns after the tree trial's round 1 and +0.874 ns after its round 2,
against +0.656 ns in the rebuild's kept round 4 and +0.499 ns in the
margin-20 trial's round 1; at global routing the tree had +1.95 ns against
+0.392 ns. The reset still passes a 1.27 ns hold delay cell at the
synchronizer's output, which the removal check at the fast corner called
for, and about seven repeaters on the trunk. The tree trial's round 1 added
49 clock delay cells, where the rebuild added two; this was read from the
round's action line, and the registers were not listed.

What it shows
-------------

* The global-route margin is the lever that record 29 named: at 20 the
  routed cell area is 35k um2 (6.5%) smaller and the global-route stage
  five times faster. The cost moves downstream: 87 pins over the slew limit
  after the route stage against 24, on drivers that only the close stage
  sizes, and its sizing in the strip between ring macros 6 and 7 set off
  detours of 0.39 to 0.44 pF. Neither trial reached a round with every
  item met, so neither went to sign-off, and the default flow keeps 40.
* The fix that the record calls for is driver sizing for slew inside the
  route stage's repair, before its detailed route, where the router still
  has the room that the close stage lacks; the strip between ring macros 6
  and 7 needs it first. This was not built in this session.
* The reset tree gives the recovery checks +0.900 ns on sign-off's
  extraction against +0.656 ns for the chain, for 10 mm of wire, and global
  routing overflowed less (295 against 339). Most of its gain at global
  routing (+1.95 ns) is lost to the hold delay cell at the synchronizer and
  the trunk's repeaters. Trees on
  ``scan_en`` and ``test_mode`` cost 41 mm of wire for no slack and are not
  used. The tree is off by default until a whole run with it signs off.
* No outline changed: die area and utilization are still release 1.1's.
