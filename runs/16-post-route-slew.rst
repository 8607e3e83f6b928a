Post-route slew repair and the release run
==========================================

The sign-off of commit 5c25b37 (record 15) left one item open: 17 pins over
the 0.75 ns slew limit at the slow corner, up to 0.831 ns. Record 15 called
them pins of long data nets; read on the routed database (our own queries on
``build/flow3/final/final.odb`` and sign-off's
``timing/func/ss_100C_1v60/max_slew.rpt``), they lie on two nets:

- ``net14349`` (2 pins, g227/A and g228/A, 0.831 ns): a buf_12 in the channel
  between two macros of the east column drives two gates above the north-east
  macro. The route runs 140 um west to the corridor between the centre and
  east columns, 980 um north on met2 and 200 um east: 1.35 mm, 1,861 ohm and
  0.272 pF in sign-off's slow-corner SPEF. The global-route estimate gave
  g227/A 0.432 ns, under the 0.45 ns that the global-route repair aims at
  (40% margin).
- ``clknet_1_1__leaf_u_ring.delay_clk`` (15 pins, up to 0.820 ns): a trunk net
  of the delay-line clock, a clkbuf_16 at the east side of the position macro
  driving twelve leaf clkbuf_16, six of them in the channel north-west of the
  macro. Its route does not take that channel but runs south round the
  position macro and up the west edge corridor: 1.8 mm of path, 864 ohm and
  0.389 pF. Clock-buffer inputs were not in the tree stage's slow-pin pass,
  which looks at register, gate and macro clock pins.

In both, the straight-line estimate crossed a macro that the route goes
round.

Repeaters on the routed wire
----------------------------

``flow/repeaters.py`` (run by ``route_repeaters`` in ``flow/routing.tcl``)
rebuilds a routed wire as a graph of points, takes the path from the driver to
the farthest load and puts a repeater on the wire every 600 um of path
(buf_8; clkbuf_16 on a clock net); each repeater drives the loads behind it.
Nets with a pin over 85% of the limit (0.6375 ns) get them, before the
post-route timing repair of the routing stage.

Both trials below ran on the routed database of commit 5c25b37
(``build/flow3/route/route.odb`` with its SPEF) in a session of their own, 8
threads. There detailed routing stopped on DRT-1231 (no access point for
``u_slip.table_byte[119]$_DFFE_PN0P_/RESET_B``, a pin of no changed net) and
was run again after the wires of the 29 nets on the cells within 5 um of it
were removed. That retry belongs to the trial scripts only: the flow repairs
in the routing session, where DRT-1231 has not occurred.

Trial of commit 835ad85 (one round)::

    over limit before: 17
    13 repeaters on 10 nets, 12 hold buffers
    over limit after: 0 (worst 0.707 ns, an SRAM address pin on a 355 um path)
    wns_ns 0.559
    hold_wns_ns -0.119

The hold miss: ``u_ring.delay_line[277]`` to ``u_ring.delay_line[301]``, the
capture clock 2.256 ns against the launch clock's 1.606 ns, behind the three
repeaters of the delay-line trunk. The hold repair before routing had met it
on the planned places; the legalizer then moved the repeaters planned in the
rowless edge corridors by up to 205 um.

Commit 0664fe5 slides each repeater along the path to the nearest point on a
row, off the macros and their halos, and repeats the repair on a new
extraction until setup, hold and slew are met (three rounds at most; later
rounds add repeaters only over 0.75 ns). Trial::

    route: round 1 on extracted parasitics: setup 0.559 ns, hold 0.024 ns, 17 pins over 0.75 ns
    route: 13 repeaters on routed wires in round 1        (and 12 hold buffers; 25 instances)
    route: round 2 on extracted parasitics: setup 0.559 ns, hold -0.160 ns, 1 pins over 0.75 ns
    route: 1 repeaters on routed wires in round 2         (and 18 hold buffers; 19 instances)
    route: round 3 on extracted parasitics: setup 0.559 ns, hold 0.027 ns, 0 pins over 0.75 ns

The pin over the limit in round 2 was an SRAM address pin (0.805 ns): its
round-1 repeater had slid from 317 to 612 um of a 633 um path, the middle
lying in a rowless corridor.

The frozen check again
----------------------

``signoff run signoff/etowah_tdi_78.toml -D flow=build/flow3 --only frozen``
with signoff 1.6d on the unchanged revision of commit 5c25b37
(``build/signoff/frozen_retry``) stops as before: "frozen.start is the final
layout itself". The ``tool:`` row stays.

Release run of commit 0664fe5
-----------------------------

``make signoff`` on a clean clone of commit 0664fe5, with ``build/`` a new
empty folder and 8 threads: every stage from synthesis to GDS (synthesis
39 s, placement 611 s, tree 100 s, global route 809 s, detailed route with
the repair rounds 1,709 s; 55 minutes in all), our own checks, the sign-off
command on the base, ``make eco78``, and the sign-off command on the 78 MHz
revision; 93 minutes. The stages up to global routing gave the same figures as
the run of commit 5c25b37 (tree WNS +0.834 ns, hold +0.035 ns; global route
no overflow, WNS +0.399 ns, hold +0.043 ns).

The routing stage, in the routing session, without DRT-1231::

    route: round 1 on extracted parasitics: setup 0.559 ns, hold 0.024 ns, 17 pins over 0.75 ns
    route: 13 repeaters on routed wires in round 1
    route: post-route repair changed 25 instances in round 1
    route: round 2 on extracted parasitics: setup 0.559 ns, hold -0.160 ns, 1 pins over 0.75 ns
    route: 1 repeaters on routed wires in round 2
    route: post-route repair changed 19 instances in round 2
    route: round 3 on extracted parasitics: setup 0.559 ns, hold 0.027 ns, 0 pins over 0.75 ns

Antenna rounds: 640, 66, 6, then 0 nets after the first route, 0 after each
repair round.

Our own checks on the final database: ``make check-floorplan`` 0 failures
(20.4% placed; west arm 31.2%, north arm 14.8%, inside corner 38.8%),
``make scan-shift`` PASS (9 chains of 613, 614, 613, 613, 613, 614, 613, 610
and 51 flops, four start states, 56 s), ``make scan-inputs`` PASS on the base
and on the revision, ``make xcheck`` PASS.

Sign-off in the same run (``build/signoff/etowah_tdi``): SIGNOFF FAIL, 30
passed. The only failed item was the pending row for slew, under which
nothing failed any more::

    fail pending/*: nothing fails under the pending row etowah_tdi:electrical: remove the row

Every slew item passed (worst 0.708 ns at the slow corner, an SRAM address
pin on a 355 um path, which got no repeater), and so did every slack, clock,
DRC, LVS, routing, antenna, IR and power item. Setup +0.559 ns, hold
+0.025 ns; port skew 0.303 ns at the slow corner (0 of 341 over); worst clock
pin 119 ps at the typical corner; IR drop 0.034%; power 112.1 mW; placed cell
area 521,012 um2.

``make eco78``: round 0 at 12.82 ns on the ECO's extraction, setup +0.106 ns,
hold +0.027 ns, 0 instances touched (its bar is +0.05 ns), so the revision is
the base layout. Sign-off (``build/signoff/etowah_tdi_78``): SIGNOFF FAIL, 30
passed; failed: electrical (the same stale row); open: frozen (the ``tool:``
row). Setup +0.337 ns and hold +0.025 ns at 12.82 ns; power 114.8 mW; IR drop
0.035%.

Sign-off of the release databases with the pending list brought up to date
--------------------------------------------------------------------------

Commit b82a9e9 removes the two slew rows from ``signoff/pending``. The same
release databases judged again from that commit (``signoff run
signoff/etowah_tdi.toml -j 7 --record --out build/signoff/rel_base`` and the
same for ``signoff/etowah_tdi_78.toml`` into ``build/signoff/rel_78``, side by
side)::

    SIGNOFF PASS etowah_tdi: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN etowah_tdi_78 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, record

``runs/signoff.csv`` holds the figures that these two runs recorded. Worst
slack of each mode and corner, base at 13.333 ns (ns)::

    mode   corner         setup    hold
    func   ss_100C_1v60   0.559    0.318
    func   tt_025C_1v80   1.853    0.085
    func   ff_n40C_1v95   2.249    0.025
    shift  ss_100C_1v60   0.559    0.318
    shift  tt_025C_1v80   5.070    0.085
    shift  ff_n40C_1v95   6.929    0.025

The 78 MHz revision in functional mode at 12.82 ns: setup +0.337, +1.340
and +1.736 ns at ss, tt and ff, hold as in the base; shift mode as in the
base. The worst hold-type slack everywhere is +0.025 ns (delay_line[199] to
delay_line[223], fast corner).

Noticed and left as they are:

- The ECO's own slack at 12.82 ns (+0.106 ns) is 0.23 ns below sign-off's
  (+0.337 ns); on the base of commit 5c25b37 it was 0.13 ns above it
  (+0.463 against +0.335 ns). The ECO times with the flow's SDC and two
  corners in one session; the gap was not traced further.
- The worst slew (0.708 ns, 94% of the limit) is an SRAM address pin whose
  net is 355 um of path, under the 600 um spacing, so it gets no repeater.

Hand-off views
--------------

``make views`` in the same clean clone after the sign-off runs (8 threads, no
stage rebuilt, about 5 minutes): abstract, netlist, SDC, and Liberty and SPEF
for each corner, each corner in an openroad session of its own. Clock to
``sum_valid`` at the smallest load: 7.730 ns in the slow view, 2.796 ns in the
fast view.

Release run of commit 4c9e763
-----------------------------

``make signoff`` on a clean clone of commit 4c9e763, which changes only the
pending list, the README and ``runs/`` against 0664fe5; new empty
``build/``, 8 threads; 5,468 s, exit 0. The flow stages (placement 623 s,
tree 113 s, global route 939 s, detailed route with the repair rounds
1,764 s) gave the same figures as the run of 0664fe5, the same three repair
rounds and the same ECO round (setup +0.106 ns, hold +0.027 ns, 0 touched).
Our own checks: check-floorplan 0 failures, scan-shift PASS (52 s),
scan-inputs PASS on both databases, xcheck PASS. Verdicts::

    SIGNOFF PASS etowah_tdi: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF OPEN etowah_tdi_78 (not signed off): 31 passed; open: frozen; not applicable: rebuilt, levels

Base: setup +0.559 ns, hold +0.025 ns, power 112.1 mW, IR drop 0.034%,
placed cell area 521,012 um2. Revision: setup +0.337 ns at 12.82 ns, power
114.8 mW, IR drop 0.035%. The record check passed on both against
``runs/signoff.csv``.
