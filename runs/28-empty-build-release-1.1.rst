``make signoff`` in an empty ``build/`` at commit 980f522
=========================================================

The run
-------

A clean clone of commit 980f522, the flow inputs of release 1.1, ran ``make
signoff NUM_THREADS=8`` from 17:01 with an empty ``HOME`` and a new, empty
``build/`` under ``/var/cache``. Nothing was pulled in during the run, and no
file of an earlier build was used.

=========== =========== ======================================================
stage       time, s     output against earlier runs
=========== =========== ======================================================
synth       42          netlist equal to ``runs/26``'s (MD5)
place       1,839       database equal to ``runs/26``'s (MD5)
cts         97          log equal
grt         1,869       database equal to ``runs/26``'s (MD5)
route       4,354       database equal to ``runs/24``'s (MD5), not ``runs/26``'s
reroute     472         database equal to ``runs/24``'s (MD5)
close       1,287       rounds and database equal to ``runs/24``'s (MD5)
eco78       490         rounds below; not ``runs/25``'s database
=========== =========== ======================================================

Logs are compared without lines of run time, memory and progress. The route
stage parted from ``runs/26`` where that run parted from ``runs/24``: in round
2 of the post-route repair the detailed router read 432,414 route guides, as
in ``runs/24``, where ``runs/26`` read 432,415. Every line of the route log,
and the routed database byte for byte, then equal ``runs/24``'s. At 8 threads
and the same inputs the route stage has so far given two results: ``runs/24``
and this run one, ``runs/26`` the other. The cause is not traced. The
logs are equal up to that guide count, so we read it as lying in the global
route that the post-route repair redoes before the detailed route, or in the
writing of its guides.

Own checks
----------

``check-floorplan`` 0 failures; ``scan-shift`` 9 chains over 4,954 scan
flops; ``scan-inputs`` passed on both final databases; ``xcheck`` passed.

Base sign-off
-------------

``signoff run signoff/etowah_tdi.toml -j 8`` in ``make signoff``: **SIGNOFF
OPEN etowah_tdi: 30 passed; open: goals**. The record check passed all 18
items against ``runs/signoff.csv``, the figures of ``runs/27``. The database
is ``runs/24``'s, so are its figures: setup +0.311 / +1.920 / +2.298 ns
(slow / typical / fast), hold +0.028 ns, port skew ``clk_smp`` 0.395 ns,
worst slew 0.544 ns, 24.24 fF, IR drop 0.035%, 113.8 mW, 54,551 placed
cells, 537,324 um2, 2.858 m of wire.

78 MHz ECO and sign-off
-----------------------

The ECO (``build/eco78/rounds.rpt``):

===== ========= ========= ======== ===== ======= ======= =================================================
round setup WNS setup TNS hold, ns slew  touched touched done
      ns        ns                 pins  in      in all
                                         round
===== ========= ========= ======== ===== ======= ======= =================================================
0     +0.143    0.000     +0.028   0     0       0       routed base
1     +0.265    0.000     +0.028   0     24      24      9 cells resized (one of them ``g2895``,
                                                         ``nor2_2`` to ``nor2_4``, for slew), 15 moved,
                                                         54 nets routed again; kept
===== ========= ========= ======== ===== ======= ======= =================================================

The repair after round 1 changed no cell. On the same base, ``runs/25``'s
ECO (without the electrical repair) touched 17 instances and reached the
same +0.265 ns. Here the slew repair also sized up ``g2895``, whose net the
repair session read at 0.713 ns, over the repair's aim of 0.70 ns. Sign-off
of the base reads no pin above 0.544 ns, and the ECO's own round-0
electrical report lists no pin over its limit; why the repair session reads
0.713 ns there was not traced.

``signoff run signoff/etowah_tdi_78.toml -j 8`` in ``make signoff``:
**SIGNOFF OPEN etowah_tdi_78: 31 passed; open: goals**. The record check
passed against ``runs/27``'s figures; electrical passed 19 of 19 items and
frozen 7 of 7 (cells_resized=9, cells_moved=12, nets_rerouted=104). Setup
+0.265 / +1.406 / +1.785 ns, hold +0.028 ns, IR drop 0.036%, 116.5 mW,
54,551 placed cells, 537,375 um2, 2.858 m of wire. ``make signoff`` exited
0.

No ``--release`` run, views or record were made from this run: the release
records, views and tables are ``runs/27``'s.

What it shows
-------------

At the flow inputs of release 1.1, ``make signoff`` in an empty ``build/``
gives SIGNOFF OPEN on both revisions with only the die-area goal open, and
its figures pass sign-off's record check against the figures that the
README states (``runs/27``). Its layouts are not ``runs/27``'s: the route
stage took ``runs/24``'s path, so this run's base is ``runs/24``'s database
and its 78 MHz revision is 0.029 ns better on setup.
