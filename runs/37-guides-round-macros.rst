Mended RTL: guides round the ring macros
========================================

The runs
--------

A clean clone of commit 7199659 (the flow inputs of commit d5b226a) ran
``make signoff NUM_THREADS=8`` from 05:45 with an empty ``HOME`` and a new,
empty ``build/`` under ``/var/cache``. Its synthesis, placement, tree and
global route gave every figure of ``runs/36`` again: 44,022 cells (the same
``synth.v``, MD5 ed92630b...), -0.064 ns setup, -0.085 ns TNS and -0.028 ns
hold after the global-route repair (estimate), overflow 354 before repair.
Its route stage began at 07:19 and was stopped at 08:58, in the second
detailed route, after the first had been read (attempt A below).

Commit 6754d84 changed the guides (attempt B). The same clone, moved to that
commit, ran ``make signoff NUM_THREADS=8`` again from 09:00 on the same
``build/``: every stage up to the global route was up to date, and the route
stage ran anew.

=========== =========== ======================================================
stage       time, s     result
=========== =========== ======================================================
synth       60          44,022 cells
place       3,392
cts         177
grt         1,921       -0.064 ns setup, -0.085 ns TNS, -0.028 ns hold after
                        repair (estimate); overflow 354 before repair
route A     stopped     12 nets guided; first detailed route, 20 iterations
                        in 67 minutes: 27,747, 10,767, 9,751, 2,345, 804 ...
                        95 markers; antenna check 701 nets, 1,513 diodes;
                        stopped in the second detailed route
route B     stopped     12 nets guided; first detailed route, 20 iterations
                        in 54 minutes: 27,597, 10,613, 9,629, 2,090, 579 ...
                        61, 123, 4, 0 markers; antenna check 701 nets, 1,527
                        diodes; second to fourth detailed routes after
                        antenna rounds of 701, 51 and 8 nets each ended
                        with 1 to 2 markers; stopped in the fifth (5 nets)
=========== =========== ======================================================

Attempt A: a guide that takes in the macro
------------------------------------------

Before the first detailed route, ``guide_round_macros`` (commit d5b226a)
found the 12 nets of ``runs/36`` with a guide 5 um or more inside a ring
macro that they do not connect to, and gave each one guide on every signal
layer: its pin box, 10 um wider, joined with the crossed macro's box grown by
30 um. The first detailed route ended with 95 markers, against 56 in
``runs/36``. 94 of them lie on three of the guided nets inside ring macro 8
(x 1,617 to 1,832 um, y 1,896 to 2,312 um), 73 of them shorts against the
macro's obstructions, the rest against the supply nets and spacing errors:

============== ======= ===================================================
net            markers layers
============== ======= ===================================================
``net23919``   39      met1 6, met2 12, met3 21
``net23285``   29      met2 12, met3 12, met4 5
``net23560``   26      met1 8, met2 11, met3 7
============== ======= ===================================================

The last marker is a short between ``_37354_`` and ``_37485_`` on met2 near
(61, 58) um. So a guide that covers the macro lets the detailed router run
through the macro's obstructions, as the global route's guides did: the
router keeps to its guides and does not read the obstructions as a reason to
leave the shorter way.

Attempt B: guides that leave out the macros
-------------------------------------------

Commit 6754d84 gives such a net guides of the same box less the box of every
macro that the net does not connect to (``macro_free_guides`` in
``flow/routing.tcl``): the box is cut at the macros' edges into a grid, and
the free cells of each row are joined. Round macro 8 that is four guides, the
channels 30 um wide on the west and east and the strips below and above.
The reroute stage, which gives each marker net a guide of its pin box, now
also leaves the macros out, and first joins a crossed macro's box grown by
30 um to the pin box, so that a net like ``net23919`` (pins below and above
macro 8, within 48 um in x) has a way round. In a separate session on this
run's grt database the route stage's call guided the same 12 nets, in 4
boxes each (8 for ``net23484``, whose box spans macros 5 and 6), and a
second call guided none.

The first detailed route of attempt B ended with no marker, 13 minutes
sooner than attempt A's. After it, ``check_antennas`` found 701 nets and
``repair_antennas`` inserted 1,527 diodes; the incremental global route of
that repair sent one more net across ring macro 8 (``net20088``), which the
call before the second detailed route guided round it. The antenna rounds that followed found 51, 8 and 5 nets (162, 20 and 8
diodes), and the detailed routes after them ended with one or two markers
each, local shorts on met2 in the slip controller near (57, 56) um (the last
report names ``_37361_`` and ``_37370_``); none lay in a macro. The run was
stopped at 13:12 in the fifth detailed route, when the session's time ran
out.

Not done
--------

The rest of the route stage (its last antenna round and the post-route
repair), the reroute, close, final and ECO stages, both sign-off runs, the
views, the pin table and the picture of the mended RTL were not reached. The
guide listing of attempt B in a separate session is not in the tree.
