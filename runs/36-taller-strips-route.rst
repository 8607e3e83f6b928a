Mended RTL at the taller strips: the route stage
================================================

The run
-------

A clean clone of commit a5f14c3 ran ``make signoff NUM_THREADS=8`` from
18:21 with an empty ``HOME`` and a new, empty ``build/`` under
``/var/cache``. Its flow inputs are those of commit af29894 (the taller
strips of ``runs/35``) with one assertion of the register port's front end
removed. That change leaves the netlist as it was: synthesis of commit
c724110 in a separate clone wrote the same ``synth.v`` (MD5 ed92630b...,
44,022 cells). The route stage began at 19:49. The run was still in the
route stage's third detailed route at 22:33, the last time its log was read,
and it ended there, unfinished, when the session ended.

=========== =========== ======================================================
stage       time, s     result
=========== =========== ======================================================
synth       72          44,022 cells
place       3,574
cts         166
grt         1,452       -0.064 ns setup, -0.085 ns TNS, -0.028 ns hold after
                        repair (estimate); overflow 354 before repair (met1
                        10, met2 7, met3 139, met4 198)
route       over 9,800, first detailed route, 20 iterations in 62 minutes:
            unfinished  27,345, 10,636, 9,360, 1,833, 905 ... 56 markers;
                        antenna check 704 nets, 1,533 diodes; second detailed
                        route in 83 minutes, ending with 100 markers; antenna
                        check 56 nets, 160 diodes; stopped in the third
                        detailed route
=========== =========== ======================================================

Every global-route figure equals the taller-strip probe of ``runs/35``,
which ran the same flow inputs at the same thread count.

Markers
-------

The first detailed route ended with 56 markers, and the second with 100. Of
the second's, 87 lie on two nets inside ring macro 8 (x 1,616 to 1,752 um,
y 2,111 to 2,312 um), shorts and spacing errors against its obstructions and
the supply nets on met1 to met3:

=============== ===================================================================
net             pins
=============== ===================================================================
``net23918``    ``hold23919`` (``clkbuf_4``, north strip above macro 8, at x 1,740.6)
                to ``hold23897`` (``buf_16``, in the gap between macros 3 and 8,
                at y 2,102.6)
``net23896``    ``hold23897`` to ``hold23920`` (``buf_16``, north strip, at x
                1,745.7)
=============== ===================================================================

Both are nets of a hold-buffer chain that the global-route stage's repair
inserted, and both were routed by that stage's incremental global route.
The other 13 markers are local, on met1 and met2 in the slip controller: 8
between ``_37402_`` and a leaf net of its clock near (59, 113) um, and 5
among three pairs of its nets near (76, 75) um.

Cause
-----

The grt stage writes its congestion report twice: after the first global
route and again at the end of the incremental global route that follows the
repair. The report at the end of this run lists 186 units, 125 of them at
zero capacity, and 116 of those lie inside ring macros: along the west part
of macro 8 (x 1,711 to 1,759 um), where the two nets above run, and at the
edges of macros 0 and 1 near x 600 to 710 um. A scan of the guides in the
grt stage's database found 8 nets with a met1 to met3 guide at least 5 um
inside a macro: the two above, ``net23919`` of the same chain,
``u_ring.gen_bank[8].read_e4``, ``u_ring.row[79]``, ``net19630``,
``net23864`` and ``net23987``. ``runs/35`` gave 41 units in the report for
the same settings; which of the two writes it read was not recorded.

So the crossings come from the incremental global route after the repair,
which runs with ``-allow_congestion`` and puts the new nets of a crowded
strip through a macro. The reroute stage gives a marker net a guide of its
pin box after the route stage ends, but the route stage spends its detailed
routes and antenna rounds on such nets first.

A scratch script in a separate session gave the 8 nets that pin-box guide on
the grt stage's database (every signal layer, 10 um round the pins). For
seven of them the box holds a way round the macro: ``net23918`` and
``net23896`` get x 1,580.7 to 1,765.8 um and y 2,092.6 to 2,341.0 um, which
takes in the north strip and the gap west of macro 8. ``net23919`` does not:
its pins lie below and above macro 8 (y 1,858.6 and 2,343.8 um) within
48 um of each other in x, so its box lies inside the macro's width, as
``delaynet_1_clk_smp``'s did in ``runs/35``. A guide for such a net has to
take in a way round the macro, or the hold repair has to keep its buffers off
a net that already runs round one. The scratch script is not in the tree,
and no detailed route was run with it.

The route stage now guides such nets before each of its detailed routes
(``guide_round_macros`` in ``flow/routing.tcl``, commit d5b226a): the box
of the pins, 10 um wider, joined with each crossed macro's box grown by
30 um, which takes in the channels round the macro. On this run's grt
database it guides 12 nets (its test counts clock nets and met4 guides as
well, and the 8 above are among them), ``net23919`` in x 1,586.0 to
2,329.0 um and y 1,858.6 to 2,343.8 um.

Not done
--------

The route stage was not finished, and the reroute, close, final and ECO
stages, both sign-off runs, the views, the pin table and the picture of the
mended RTL were not reached. The guide scan of the 8 nets ran in a separate
session on the grt stage's database and is not in the tree.
