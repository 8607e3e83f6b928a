``make signoff`` in an empty ``build/``
=======================================

The run
-------

A clean clone of commit c57f5a1 (release 1.0) ran ``make signoff
NUM_THREADS=8`` from 09:45, with an empty ``HOME`` and a new, empty
``build/`` under ``/var/cache``. At 10:55, while global routing ran, commits
901e3c4 and 08b31a8 were pulled into the clone. They change no input of any
stage before the close stage, whose ``eco/rounds.tcl`` they change. The
top-level make had read ``flow/flow.mk`` of c57f5a1, which differs only in
the ECO's setup margin, and the ECO is made by a second make inside ``make
signoff`` that reads the file anew. After the run, ``make eco78-gds`` at
08b31a8 found every stage up to date, so each stage's stamp equals the hash
of that commit's inputs.

Stage times
-----------

=========== =========== ============== =============================================
stage       time, s     earlier, s     log against ``runs/23`` and ``runs/24``
=========== =========== ============== =============================================
synth       52                         equal (paths aside)
place       2,709       2,043          equal
cts         162         119            equal
grt         3,842       2,775          equal
route       7,289       5,632          differs from round 2 of post-route repair
reroute     1,088       592            53 markers on 5 nets (was 51 on 1); 0 left
close       2,166       1,821          round 0 setup +0.019 ns (was -0.020); met in round 4
=========== =========== ============== =============================================

The route stages parted in round 2 of the post-route repair. Both runs
changed the same 257 instances and legalized them alike (the same
displacement and HPWL), but the detailed router then read 432,415 route
guides, one more than before, and the two layouts differ from there. The
comparison leaves out lines with run times, memory and progress. Earlier runs
at 8 threads had matched through that stage (``runs/24``), so the flow is not
exactly repeatable from run to run. The cause was not traced. The earlier
times are those of ``runs/23`` (``runs/24`` for the close stage).

Close-stage rounds (``build/flow/close/rounds.rpt``)
----------------------------------------------------

===== ========= ======== ========= ========= =========== ======= ================================================
round setup, ns hold, ns slew pins cap. pins port skew,  touched done
                                             ns          in all
===== ========= ======== ========= ========= =========== ======= ================================================
0     +0.019    +0.028   24        7         -0.846      0       routed base
1     +0.312    +0.015   24        0         -0.394      16      2 clock delay cells, 7 macro output buffers, 7
                                                                 repeaters sized down for their room
2     +0.312    +0.028   4         1         -0.394      107     14 drivers sized up, 74 neighbours moved, 4
                                                                 antenna diodes
3     +0.312    +0.028   6         0         -0.394      109     1 macro output buffer, 1 repeater sized down
4     +0.312    +0.028   0         0         -0.394      115     4 drivers sized up, 26 neighbours moved; every
                                                                 item met, round 4 kept
===== ========= ======== ========= ========= =========== ======= ================================================

The rounds did what they did in ``runs/24``, with a few more cells. Round 3
again left slew pins (6 here, 4 there), which round 4 repaired.

Own checks
----------

``check-floorplan`` 0 failures; ``scan-shift`` 9 chains over 4,954 scan
flops; ``scan-inputs`` passed on both final databases; ``xcheck`` passed.

Base sign-off
-------------

``signoff run signoff/etowah_tdi.toml -j 8`` in ``make signoff``: **SIGNOFF
OPEN etowah_tdi: 30 passed; open: goals**. The record check passed all 18
items against ``runs/signoff.csv``, the figures of ``runs/24``.

========================== =============== ===============
figure                     ``runs/24``     this run
========================== =============== ===============
setup, slow / typ / fast   +0.311 / +1.920 +0.312 / +1.920
                           / +2.298        / +2.298
hold, fast / typ / slow    +0.028 / +0.063 +0.028 / +0.062
                           / +0.249        / +0.249
port skew ``clk_smp``      0.395 ns        0.394 ns
worst clock pin slew       96 ps           96 ps
worst slew, capacitance    0.544 ns,       0.544 ns,
                           24.24 fF        24.24 fF
IR drop, power             0.035%,         0.035%,
                           113.8 mW        113.8 mW
placed cells, cell area    54,551,         54,554,
                           537,324 um2     537,343 um2
wire                       2.858 m         2.859 m
========================== =============== ===============

78 MHz ECO and sign-off
-----------------------

The ECO (``build/eco78/rounds.rpt``) on this run's base:

===== ========= ========= ======== ========= ======= ======= =================================================
round setup WNS setup TNS hold, ns slew pins touched touched done
      ns        ns                           in      in all
                                             round
===== ========= ========= ======== ========= ======= ======= =================================================
0     +0.147    0.000     +0.028   0         0       0       routed base
1     +0.259    0.000     +0.028   2         16      16      7 cells resized, 9 moved, 37 nets routed again
===== ========= ========= ======== ========= ======= ======= =================================================

The repair after round 1 changed no cell, and round 1 was kept. Its
legalization moved ``u_slip.g3134`` (``xnor2_1``), whose output to
``u_slip.g3177/C`` then broke the slew limit at the slow corner. The ECO of
the 78 MHz revision runs with ``ECO_ELECTRICAL=0``, so it neither repairs
slew nor ranks a round by it, and it kept a round that is worse than the
base on slew. In ``runs/25`` the same ECO on ``runs/24``'s base left no slew
pin, so the run-to-run difference above decided it.

``signoff run signoff/etowah_tdi_78.toml -j 8`` in ``make signoff``:
**SIGNOFF FAIL etowah_tdi_78: 30 passed; failed: electrical; open: goals**.
The record check passed, and the frozen check passed 7 of 7 items (7
resized, 8 moved, 88 nets routed again). The electrical check failed::

    FAIL  electrical   17 of 19 items passed, 84 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst u_slip.g3177/C 0.8692 ns (at most 0.75), u_slip.g3134/Y 0.8692 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 2 pins over; worst u_slip.g3177/C 0.8692 ns (at most 0.75), u_slip.g3134/Y 0.8692 ns (at most 0.75)

The fix is for the next change to the ECO: the 78 MHz rounds must rank by
slew and capacitance pins as the close stage does, and repair them, so that
a round is kept only if it is no worse than the base there. It was not made
or run in this record.

Release runs
------------

``signoff run signoff/etowah_tdi.toml --release -j 4 --out`` (a folder of
its own) on the same base database: **SIGNOFF FAIL etowah_tdi: 30 passed;
failed: goals**. No ``--release`` run was made for this run's 78 MHz
revision, since it fails without it.


