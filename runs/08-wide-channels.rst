Wide channels
=============

Run on commit 147615e, ``make gds`` with 8 threads. Every channel and strip is
at least 100 um (100.64 um on the row grid), so the macro stack sets a core
of 2589.44 um square with a 1480.28 x 905.76 um notch. Utilization of the free
area at synthesis: 16.0%.

======================== ======= ======= ========= ========= ========= =======
stage                    WNS     TNS     hold      slip      pointers  capture
======================== ======= ======= ========= ========= ========= =======
placement (ideal clocks) 0.104   0.000             1.703     8.427     3.417
clock tree               0.594   0.000   0.050     1.227     6.904     4.426
======================== ======= ======= ========= ========= ========= =======

Placed fill: total 20.0%, west arm 31.3%, north arm 14.3%, inside corner
38.7% (``make check-floorplan``). Global routing::

    Layer    Resource  Demand   Usage   Total Overflow
    met1     434313    130925   30.15%  1534
    met2     427519    159047   37.20%  2369
    met3     465129     68447   14.72%   411
    met4     291889     62468   21.40%   223
    Total    1618850   420887   26.00%  4537

The overflow fell from 32,367 to 4,537. What remains lies along the west edge,
at x below 520 um and y from 390 to 1430 um: the encoder, clock, reset and
scan pins stand on the west edge beside the position macro and ring macro 0,
which are both flush with that edge, so their wires must go round the macros.
The next floorplan should either keep a pin corridor between the west edge
and those macros or place the west pins only beside the channels and below
the position macro. The placement still gathers the lanes of rows 4 and 5 in
the gap above the inside corner (``runs/layout.png`` shows the earlier run;
the pattern is the same).

West pins off the macros
------------------------

Run on commit cd00642, which keeps the west pins on free stretches of the edge
(between the position macro and ring macro 0, below the position macro, and in
the channels of the west ring column). Placement with 6 threads
(``make place FLOW_OUT=build/flow_b NUM_THREADS=6``, 13 minutes), the clock
tree the same way, then ``flow/route.tcl`` and ``flow/finish.tcl`` by hand with
8 threads from that database:

======================== ======= ======= ========= ========= ========= =======
stage                    WNS     TNS     hold      slip      pointers  capture
======================== ======= ======= ========= ========= ========= =======
placement (ideal clocks) 0.304   0.000             1.462     9.099     2.968
clock tree               -0.014  -0.014  0.050     1.234     7.759     3.948
======================== ======= ======= ========= ========= ========= =======

Global routing::

    Layer    Resource  Demand   Usage   Total Overflow
    met1     434496    125673   28.92%   523
    met2     427519    154712   36.19%  1324
    met3     465129     70574   15.17%   233
    met4     291889     62645   21.46%   227
    Total    1619033   413604   25.55%  2307

The overflow halved again, to 2,307. It now lies over ring macro 0 and beside
the slip controller (x below 520 um, y 650 to 1300 um), and at three places on
the east edge level with the channels, where the east ring column is flush
with the edge.
