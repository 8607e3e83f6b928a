The area levers of record 29: the global-route slew margin and the reset tree
============================================================================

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
