Closing the base revision
=========================

Two whole runs of the flow (``make gds FLOW_OUT=build/flow3``, 8 threads),
each judged by ``signoff run signoff/etowah_tdi.toml -D flow=build/flow3``.
Both start from the placed database of the committed placement stage, which
was rebuilt from the scan stage on in the first run (new clock-tree settings
only).

Run of commit aaa874d
---------------------

Changes against record 13: setup repaired with scan_en held low in every
stage (hold with it free); test_mode freed for the global-route repair; slow
clock pins split by 80 um tiles with a clkbuf_8 each; port balancing within
0.25 ns of the latest port register, alternating with the slow-pin pass. The
scan stage to GDS took 40 minutes (placement 623 s, tree 114 s, global route
135 s, detailed route 1,550 s with five antenna rounds of 708, 74, 5, 2 and 0
nets). The routing stage's own figures: WNS +0.424 ns, hold +0.021 ns, 7
instances changed by the post-route repair.

Sign-off (``-j 6``, ``build/signoff/b6``), with the scan-input exception of
commit 9263ba6: SIGNOFF FAIL, 27 passed; record failed only because the new
exception and slack differ from ``runs/signoff.csv``. Setup now passes
(+0.251 ns, functional mode, slow corner). DRC, LVS, routing, antennas, IR
drop, power (111.2 mW) and every function and logic check passed. What
failed::

    fail hold/func/tt_025C_1v80: -0.099007 ns (at least 0), scan_in[7] to u_ring.gen_bank[2].write_pointer_e3[6]$_DFF_P_/SCD; 7 of 9862 endpoints miss, by 0.3907 ns in all
    fail hold/func/ff_n40C_1v95: -0.082623 ns (at least 0), scan_in[7] to u_ring.gen_bank[2].write_pointer_e3[6]$_DFF_P_/SCD; 7 of 9862 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk_smp: 0.64257 ns (at most 0.5), u_ring.sum_data[25]$_DFF_PN0_/CLK at 5.881, mean 5.238; 265 of 341 port registers over
    fail slew/func/tt_025C_1v80: 335.53 ps (at most 150), u_ring.row[159]$_DFF_P_/CLK; 5 of 4954 pins over
    fail slew/func/ss_100C_1v60: 109 pins over; worst g310/A 0.9976 ns (at most 0.75), ANTENNA_690/DIODE 0.9976 ns (at most 0.75)

Causes, read from the reports and our own queries on the routed database:

- Port skew: sign-off counts from the mean arrival of all 4,903 sample-clock
  sinks (5.238 ns), not of the port registers. Balanced on the latest port
  register, every port register sat 0.3 to 0.76 ns after that mean. Sign-off
  leaves the scan-input heads out of its 341 port registers, since setup from
  scan_in is false in functional mode; one of them had been the latest.
- Clock-pin slew: a gated leaf with 11 pins over 471 um (gen_row[4]) read
  0.2 ns on the placement estimate and 0.5 ns at the slow corner once routed.
- Hold: the scan-input paths ran through setup-critical wires, and the flow's
  fast-corner figure (+0.021 ns) was 0.1 ns above sign-off's at the fast and
  typical corners, which the flow does not time.
- Slew: long data nets (net14312, nine pins over 242 x 979 um, six of them
  antenna diodes) met the limit at global route and not after detailed
  routing. The test_mode net, open in record 13, no longer appears.

Run of commit 5bdc142
---------------------

Changes: port registers are the 341 on functional port paths and are delayed
to within 0.25 ns below the mean of all sample-clock sinks (late ones are
counted, not moved); clock nets whose pins spread over more than two tiles
are split by tile; the flow reads the scan-input exception from the tree on
(timed as true at 13.33 ns, it left -0.072 ns of hold at chain 5's head after
the tree in a stopped run of commit acf9421) and repairs scan-input hold
against a minimum input delay 0.15 ns early (``constraints/flow_hold.sdc``,
flow only); the global-route repair has a 40% slew margin. A first try split
wires over 500 um there, ran for over nine minutes on one thread without
finishing its first pass, and was stopped.

The tree stage: 157 buffers for slow or spread clock pins on 60 nets; six
balancing passes put every port register within 0.25 ns below the mean
(5.513 ns on the estimate), with 24 later than 0.25 ns above it; 1,605 hold
buffers; WNS +0.385 ns, hold +0.041 ns. The global-route repair resized 4,774
cells and added 594 buffers (+0.9% area, about 5 minutes).

The routing stage: five antenna rounds (641, 52, 13, 2, 1, then 0 nets), no
post-route change, WNS +0.391 ns, hold +0.030 ns (stage figures).

Sign-off (``-j 7 --record``, ``build/signoff/b7``): SIGNOFF FAIL, 27 passed;
the only failed check was the pending row for slack, under which nothing
failed any more: every setup, hold, recovery and removal item passed in both
modes at all three corners. Open::

    fail port_skew/func/ss_100C_1v60/clk_smp: 0.50697 ns (at most 0.5), u_ring.sum_data[38]$_DFF_PN0_/CLK at 5.738, mean 5.231; 3 of 341 port registers over
    fail slew/func/tt_025C_1v80: 286.88 ps (at most 150), u_ring.row[156]$_DFF_P_/CLK; 5 of 4954 pins over
    fail slew/func/ss_100C_1v60: 8 pins over; worst u_ring.gen_bank[0].u_mem.u_macro/clk1 1.04 ns (at most 0.75), u_ring.gen_bank[0].u_mem.u_macro/clk0 0.8625 ns (at most 0.75)

The long data nets now meet the slew limit. The three open items, read on the
routed database with our own queries:

- The column-sum registers sat behind a tile buffer of the spread rule
  (0.26 ns), 0.507 ns after the mean.
- u_ring.row[156] and four more pins hang on a gated leaf 470 um from its
  driver, whose pins lie within two tiles, so the spread rule (pins only)
  passed it: 0.418 ns at the slow corner.
- The two clock pins of one SRAM stayed on a trunk net (delaynet_55) when the
  registers beside them moved to tile buffers; macro clock pins were not in
  the pass.

``make eco78`` on this base found no setup or hold miss at 12.82 ns (round 0:
setup +0.507 ns, hold +0.030 ns on its extraction) and wrote the base
unchanged. ``signoff run signoff/etowah_tdi_78.toml -D flow=build/flow3 -j 7
--record`` (``build/signoff/r78b``): slack passed at 12.82 ns in every mode
and corner; frozen stopped with "frozen.start is the final layout itself";
clocks and electrical failed as in the base.

Runs of commits 718601e and f574443
-----------------------------------

Commit 718601e let macro clock pins into the slow-pin pass, counted the driver
in a net's spread and split spread nets with port registers only when slow.
Its tree estimate showed a pointer-copy register 0.81 ns after the mean,
behind a tile buffer ahead of its clock gate, and the run was stopped at
global routing. Commit f574443 keeps port registers and the gates ahead of
them off tile buffers and hangs a port register more than 0.4 ns after the
mean one level up the tree (one register).

The f574443 run: tree WNS +0.716 ns, hold +0.040 ns; global route WNS
+0.323 ns; routing stage WNS +0.489 ns, hold +0.024 ns, 15 instances changed
after routing. Sign-off (``-j 7 --record``, ``build/signoff/b8``): port skew
passed at every corner, and so did every slack item; open::

    fail slew/func/tt_025C_1v80: 860.03 ps (at most 150), u_ring.sum_valid$_DFF_PN0_/CLK; 1 of 4954 pins over
    fail slew/func/ss_100C_1v60: 6 pins over; worst clock_slew_a_6517304/A 1.371 ns (at most 0.75), clock_slew_a_6417303/A 1.263 ns (at most 0.75)

Both sit on one trunk net of the register tree (clknet_3_7_0_clk_smp_regs),
whose clkbuf_16 stands about 1.9 mm (Manhattan) from its far loads: the tile
buffers that took its stray register pins read the trunk's slew at their
inputs, and sum_valid, a port register and so left on the trunk, read it at
its clock pin. ``make eco78`` on this base: round 0 at -0.024 ns (one
endpoint), round 1 +0.052 ns, hold +0.024 ns, one instance touched.

Run of commit 5c25b37
---------------------

Changes: a late port register moves to a nearby clock leaf that arrives
earlier behind the same clock gate, or one level up the tree within 600 um
(u_ring.gen_bank[2].write_pointer_e3[7], 5.942 ns on the estimate, went one
level up); port pins stay off tile buffers only within 300 um of their
driver; ``repair_clock_nets -max_wire_length 800`` after the slow-pin pass.
Two runs of the same day were stopped after the tree stage, when the tree
estimate showed the pointer copy still late (no earlier leaf within 150 um,
and the parent's driver beyond 300 um).

Tree: 200 buffers for slow or spread clock pins on 79 nets; six balancing
passes (mean 5.79 to 5.83 ns on the estimate); WNS +0.834 ns, hold +0.035 ns.
Global route: no overflow, WNS +0.399 ns, hold +0.043 ns; its repair resized
4,832 cells and added 619 buffers. Routing stage: WNS +0.559 ns, hold
+0.024 ns, no post-route change.

Sign-off (``-j 7 --record``, ``build/signoff/b9``): SIGNOFF FAIL, 27
passed, because the pending rows for slack and clocks no longer had anything
under them (they are removed in the same commit as this record). Setup
+0.559 ns, hold +0.023 ns; port skew 0.295 ns at the slow corner (0 of 341
over); worst clock pin 119 ps at the typical corner; power 112.1 mW; IR drop
0.034%; DRC, LVS, routing and antennas clean. Open::

    fail slew/func/ss_100C_1v60: 17 pins over; worst g227/A 0.831 ns (at most 0.75), g228/A 0.831 ns (at most 0.75)

Our own checks on this final database: ``make scan-shift`` PASS (9 chains of
613, 614, 613, 613, 613, 614, 613, 610 and 51 flops, four start states,
62 s); ``make scan-inputs`` PASS on the base and on the 78 MHz revision;
``make xcheck`` PASS; ``make check-floorplan FLOW_OUT=build/flow3`` 0
failures (20.4% placed, west arm 31.2%, north arm 14.8%).

The same database judged again with the pending list of commit e57cd59
(``-j 8 --record``, ``build/signoff/b9b``): SIGNOFF OPEN, 29 passed; open:
electrical (the 17 pins above).
