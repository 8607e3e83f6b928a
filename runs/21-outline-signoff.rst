First sign-off of the sized outline
===================================

The sized outline of probe p1 (2317.94 x 2371.84 um, a 486 um passage beside
the position macro, target density 0.55, west-edge pins three tracks apart)
ran through every stage for the first time, as the flow's default at commit
f229970. Two changes went in for the 66 router markers that the run of commit
d4e52b9 left at the west-edge pins (``runs/20``):

* The cause. ``enc_pos`` has a minimum input delay of zero against the mean
  clock arrival, and the position registers' gated clock arrives about
  0.7 ns after the mean at the fast corner (2.944 ns against 2.259 ns on
  d4e52b9's global-route database). Each bit took two or three
  ``dlygate4sd3_1`` hold cells, all legalized next to the pins.
* A placement blockage 20 um deep in front of the west-edge pin group, with
  the one column of tap cells that it crosses left out (a fixed tap inside a
  blockage failed the placement check in the first try of this change).
* A free site on each side of every hold delay cell, set in the clock-tree,
  global-route and routing stages.

``make signoff`` ran on a clean clone of f229970 (empty ``build/``, 8
threads, empty ``HOME``) from 17:59 UTC, 169.5 minutes, exit 2.

=========== ======= ================================================================
stage       time, s figures
=========== ======= ================================================================
floorplan   3       core 2317.94 x 2371.84 um, die 5,549,307 um2, notch 1337.22 x
                    821.44 um, utilization 27.9% at synthesis
place       2,157   WNS +0.316 ns, TNS 0; slip loop +0.956 ns; placed utilization
                    34.6% (west arm 49.2%, north arm 23.1%, inside corner 51.5%)
cts         108     1,565 hold cells; slip loop -1.614 ns after their legalization
grt         2,123   overflow 339 (met2 8, met3 120, met4 211), in the west and east
                    gaps where they enter the first macro level, none at the
                    west-edge pins; repair_design resized 6,952 cells and added
                    1,212 buffers; then WNS +0.392 ns, hold +0.050 ns, slip loop
                    +0.401 ns (short of its 0.51 ns margin)
route       4,828   first detailed route 17 markers, after the antenna rounds 51,
                    all on one net (``corrected[71]``, see below); 662 antenna nets
                    repaired to 0; four repair rounds on extracted parasitics
                    (below); 23 repeaters, 303 instances changed
=========== ======= ================================================================

Repair rounds of the route stage on extracted parasitics:

===== ============ =========== ===================
round setup, ns    hold, ns    pins over 0.75 ns
===== ============ =========== ===================
1     -0.555       -0.032      48
2     -0.424       -0.442      26
3     -0.071       +0.027      24
4     -0.020       +0.027      24
===== ============ =========== ===================

Our own checks passed: check-floorplan 0 failures, scan-shift (nine chains,
four start states, 52 s), scan-inputs and xcheck.

Sign-off
--------

``SIGNOFF FAIL etowah_tdi (not signed off): 26 passed; failed: slack, clocks,
electrical, record; open: goals``. DRC, LVS, routing, antennas, IR drop
(0.035%) and power (113.8 mW) passed.

=========== ==================================================================
check       what failed
=========== ==================================================================
slack       setup -0.020 ns at ss in functional mode, one endpoint:
            ``u_slip.position[1]`` to ``u_slip.gap_e1`` (the slip loop). Hold
            +0.027 ns at ff
clocks      port skew 0.846 ns against 0.5: the ``u_ring.sum_valid`` register's
            clock arrives at 6.146 ns, the mean at 6.992 ns; 1 of 341 port
            registers
electrical  slew at ss on 24 pins, worst 1.413 ns on
            ``u_ring.gen_bank[6].read_capture[5]`` D; capacitance on 6 pins,
            worst ring macro 6 ``dout1[6]`` at 40.84 fF against its 27.56 fF.
            The ring macro 6 read-data nets run far to their capture registers
record      the recorded figures are those of the 2589.44 um floorplan
goals       die 5,549,307 um2 against at most 4,930,000 (open)
=========== ==================================================================

The 78 MHz ECO read setup -0.533 ns at 12.82 ns in round 0. Its first repair
stopped on RSZ-0074 ("Failed to build tree from global routes for pin
'u_slip.g3068/Y'"), so no 78 MHz database was written and its sign-off did
not run.

The router markers
------------------

The 51 markers are shorts and spacing on met1 to met3 between
``corrected[71]`` and ring macro 0, and its straps, 600 to 700 um from the
west edge and 950 to 1,050 um up. The net runs from a lane register below the
macro's south-east corner to a hold cell in the west gap. Its global route
crosses the corner of the macro, where met1 to met3 have no capacity, and the
detailed router does not leave a guide. Sign-off's DRC and routing checks
passed on this layout and reported 0 router violations; we did not trace why
they do not see these.

A stage of its own now routes such nets again (``flow/reroute.tcl``, between
``route`` and ``finish``): it removes the marker nets' wires, gives each a
guide of its pins' box widened by 10 um on every signal layer, and routes in a
session of its own through ``eco/route.tcl``. Run on the database of the first
detailed route of this run (4 threads), it met DRT-1231 on one register pin in
the first attempt, cleared the nets around it and left **0 markers** in the
second. On the route stage's final database (``route.odb``, the same 51
markers) it did the same: DRT-1231 on the same pin, then 0 markers. Without
markers the stage passes the database on unchanged (tried with an empty
report), and a marker that names no signal net stops it (tried with a report
of one short between VPWR and VGND: "1 markers name no signal net").

Base ECO on this run's databases
--------------------------------

``eco/base_fix.tcl`` (``make eco-base``) works on the routed base with the
route stage's extraction, for the three items that the layout missed:

* each net with a pin over 0.70 ns of slew at the slow corner gets its driver
  one size up, in two passes (24 pins over 0.75 ns in the flow's view, then
  3, then 0);
* each macro output over its capacitance limit gets a ``buf_4`` at the pin
  (the six ``dout1`` pins of ring macro 6);
* a ``clkdlybuf4s50_1`` goes in front of the ``sum_valid`` register's clock
  pin, whose clock net drives that register alone;
* setup is repaired by sizing alone (rebuffering stopped the 78 MHz ECO):
  two cells of the slip loop one size up, +0.056 ns in the flow's view on
  the old extraction.

The changed nets lose their wires, get their pins' box as guide, and are
routed in sessions of their own, as in the reroute stage. Both tries hit
DRT-1231 on the same register pin in the first attempt and ended with 0
markers in the second. Sign-off ran on the result in place of the run's
final database (same clone, 8 cores, own output folder). Both verdicts list
slack, electrical and record as failed and goals as open; DRC, LVS, routing
and every other check passed:

========== ======== ======================================================
try        touched  sign-off
========== ======== ======================================================
1 (no      16       SIGNOFF FAIL, 27 passed; clocks now pass; slew 8 pins
macro               (worst 0.957 ns on ``g1253``); capacitance 6 pins as
buffers)            before; setup **-0.107 ns** on the slip loop
2          22       SIGNOFF FAIL, 27 passed; slew 9 pins (worst 0.920 ns on
                    ``g3209``); capacitance 5 pins, ``dout1[6]`` now
                    43.31 fF; setup **-0.124 ns**; clocks pass
========== ======== ======================================================

The buffers at the ring macro 6 outputs did not help: legalization put them
outside the 15 um halo and beyond, and the wire from each pin to its buffer
stayed long. The upsized drivers moved the slew misses to other nets of the
same strip above ring macro 6.

Setup got worse, not better. In sign-off's path the two resized cells of the
slip loop (``g3098`` to ``nand2_4`` and ``g3128`` to ``a21oi_4``) gained
0.05 ns at the first and lost 0.06 ns at the second, and their drivers
slowed by 0.02 and 0.08 ns. The repair judged the sizes on the old
extraction, before legalization moved the larger cells and the nets were
routed again. A repair of this kind needs the extraction in the loop, as the
78 MHz ECO has it.

What is next on this outline
----------------------------

* The read-data nets of ring macro 6 carry up to 43 fF from the macro's
  ``dout1`` pins through the strip above it. Buffers placed in the ECO ended
  too far away; the capture registers or their buffers must be held near the
  pins before routing (a region or fixed cells), not added afterwards.
* The ``sum_valid`` register's clock arrived 0.85 ns before the mean after
  the clock-tree stage. A delay cell in front of its clock pin passed the
  clock check; the clock-tree stage should do this itself.
* The slip loop, 0.020 ns short after routing (it had +0.956 ns placed). A
  sizing repair without extraction in the loop made it worse; the next
  attempt must re-extract after each change, as the 78 MHz ECO does.
* The 78 MHz ECO's resizer stops in its rebuffering on the slip controller
  (RSZ-0074); a round without rebuffering.

Since the outline does not sign off, the 2589.44 um floorplan is the flow's
default again. This run's configuration is ``flow/compact_apron.tcl`` with
``flow/floorplan_compact.tcl``. The layout picture of this run's final
database is ``21-outline-route.png``.

The CI stop
-----------

On the outline, CI's global placement with the timing and routability
passes took 1,453 s of a 26-minute CI run, and with the timing passes alone
it ran over 30 minutes before it was stopped. The CI stop now places without
both (it checks constraints, supplies, taps and the floorplan): ``.ci/run``
on a clean clone of commit f601a95 with an empty ``HOME`` gave "ci: 8
passed" in 200 s. The message of commit f229970 put 24 of the 26 minutes on
the routability passes; that was not measured.
