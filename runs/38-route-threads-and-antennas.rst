Mended RTL: the route stage at 14 threads, and antennas
=======================================================

The runs
--------

A clean clone of commit d70bb2e ran ``make grt NUM_THREADS=8`` from 15:05
with an empty ``HOME`` and a new, empty ``build/`` under ``/var/cache``.
Commit 7db3f4a, in that clone before its route stage, lets the stages from
detailed routing on run at a thread count of their own (``ROUTE_THREADS``)
and gives the antenna repair after each detailed route a ratio margin of 30
where it had 10. The same clone then ran ``make signoff NUM_THREADS=8
ROUTE_THREADS=14`` on the same ``build/``, at commit 782d039 from 17:14
(attempt A) and at commit 6020345 from 18:44 (attempt B); every stage up to
the global route was up to date, and the route stage ran anew each time.

=========== =========== ======================================================
stage       time, s     result
=========== =========== ======================================================
synth       92          44,022 cells (``synth.v`` MD5 ed92630b..., as in
                        ``runs/36`` and ``runs/37``)
place       3,945
cts         219
grt         1,475       -0.064 ns setup, -0.085 ns TNS, -0.028 ns hold after
                        repair (estimate); overflow 354 before repair (met1
                        10, met2 7, met3 139, met4 198)
route A     stopped     antenna repair on the global route: 3,128 diodes and
                        451 jumpers; first detailed route at 14 threads:
                        41,757, 22,239, 20,093, 8,116, 4,986, 3,805, 3,401,
                        3,209, 3,075 markers after iterations 0 to 8 in
                        77 minutes; stopped in iteration 9
route B     stopped     first detailed route at 14 threads, 20 iterations
                        in 38 minutes: 27,597, 10,613, 9,629, 2,090, 579 ...
                        61, 123, 4, 0 markers; antenna check 701 nets, 832
                        pins; 2,287 diodes; second detailed route: 34,400,
                        10,442, 8,606, 3,932, 2,589, 1,726, 1,447 markers
                        after iterations 0 to 6 in 35 minutes; stopped in
                        iteration 7
=========== =========== ======================================================

Every figure up to the global route equals ``runs/37``'s, so the placement,
the tree and the global route repeat at 8 threads.

Attempt A: antennas repaired on the global route
------------------------------------------------

Commit 782d039 put ``repair_antennas -ratio_margin 30 -iterations 5
-allow_congestion`` on the global route's wires ahead of the first detailed
route, so that fewer nets would be left for the rounds after it, each of
which costs a detailed route of its own. The repair found 1,271 violations
on the global route, inserted 391 jumpers on 351 nets and then 2,269
diodes, and four more iterations added 553, 154, 92 and 60 diodes (3,128
in all); the global route's own check still counted 10 violations at the
end. The guides of 7 nets crossed a ring macro and were given guides round
it.

The first detailed route then converged far more slowly than in
``runs/37`` (27,597, 10,613, 9,629, 2,090 and 579 markers after iterations 0
to 4 at 8 threads): 3,075 markers were left after iteration 8, and
iterations 4 to 8 used 1.6 to 2.8 times their elapsed time in CPU time, at
14 threads. The run was
stopped at 18:43 and commit 6020345 took the repair out again. Where the
markers lay was not read: the router writes its marker report only at the
end of a detailed route.

Attempt B: detailed route first
-------------------------------

Commit 6020345 runs the route stage as in ``runs/37`` but for the thread
count and the antenna margin. The first detailed route gave every marker
count of ``runs/37``'s attempt B, which ran at 8 threads, and ended with no
marker in 38 minutes where ``runs/37`` took 54. Iterations 0 to 3 took 18
minutes at 8 to 12 times their elapsed time in CPU time; iterations 7 to 19,
which began from 317 markers or fewer, each ran on about one thread (CPU
time equal to elapsed time), 14 minutes in all.

``check_antennas`` then found 701 nets (832 pins), as in ``runs/37``. At a
ratio margin of 30 the repair inserted 2,287 diodes, where a margin of 10
had inserted 1,527. One net, whose incremental global route crossed a ring
macro, was guided round it. The second detailed route began again from
34,400 markers after its iteration 0, more than the first detailed route's
27,597: it routes the whole design again, not only the nets with new
diodes, which is why each antenna round has cost about as long as the
first detailed route (``runs/36``, ``runs/37``). It also converged more
slowly than the first (1,447 markers after iteration 6, against 317), with
the 760 diodes more than at a margin of 10. The run was stopped at 20:07 in
its iteration 7, to leave the session's time for the records, so whether a margin of 30
leaves fewer nets for a further round was not seen.

The close stage's ECO rounds route a repaired database in a session of
their own (``eco/route.tcl``) and take minutes for each round. Running each
antenna round of the route stage that way, which ``flow/routing.tcl``
avoids since a new session's detailed route once stopped on DRT-1231 and
DRT-1010 (``eco/route_retry.tcl`` now clears such pins), was not tried.

Not done
--------

The rest of the route stage (the antenna rounds after the second detailed
route and the post-route repair), the reroute, close, final and ECO stages,
both sign-off runs, the views, the pin table and the picture of the mended
RTL were not reached. The last finished and signed-off layout is release
1.2's (``runs/33``), of the RTL of commit e7c0d77 before the mends. No
script under ``eco/`` became unneeded: each serves the close and 78 MHz
stages. The route logs of both attempts are not in the tree.
