Global routing of the spread placement
======================================

Run on commit 0000e0a, ``make gds`` with 8 threads. Placement aimed at 0.40
density with routability-driven global placement (record 06 has the reason).

Placement and clock tree
------------------------

======================== ======= ======= ========= ========= ========= =======
stage                    WNS     TNS     hold      slip      pointers  capture
======================== ======= ======= ========= ========= ========= =======
placement (ideal clocks) 0.302   0.000             0.776     8.347     2.827
clock tree               0.328   0.000   -1.694    0.567     7.093     3.737
======================== ======= ======= ========= ========= ========= =======

Fill by area after placement: total 36.6%, west arm 43.1%, north arm 30.9%,
inside corner 42.9%, against 50.2% and 21.8% before. After the tree, hold
repair stopped with RSZ-0064 after nine buffers, at -1.703 ns on
``u_reg_port.hold_wdata[11]/SCD``, where the register clock's 3 ns hold
uncertainty needs about 3 ns of delay on every hop of the ``clk_reg`` chain
and on each register-port input. The run before had inserted 1,661 buffers
and met hold. Not diagnosed further.

Global route
------------

::

    Layer    Resource  Demand   Usage   Total Overflow
    met1     259572    153621   59.18%  10832
    met2     250423    174158   69.55%  18285
    met3     276609    104794   37.89%   1828
    met4     171015     70072   40.97%   1422
    Total    957619    502645   52.49%  32367

Spreading cut the overflow from 40,844 to 32,367 but raised the demand from
425,392 to 502,645. On a grid of 116 um the overflow lies in the west arm, in
the band of the notch strip and the lowest macro row, and over the notch
itself, which 87 nets crossed through its obstructions (capacity 0) for want
of room in the strip.

Half-perimeter wirelength of the placement, 2.33 m in all, by the driver
behind any repair buffers: the 32 lanes 0.92 m (about 30 mm a lane), gates
outside the modules 0.29 m, ``scan_en`` 0.10 m, the slip controller 0.09 m,
the register port's write data 0.07 m, the rest below 0.06 m each. The lanes
of rows 4 to 7 sit in channels of 59 um with 15 um halos, which leave 29 um of
rows, so each lane is drawn out along its channel.

The detailed route of the first global route (record 06) was also tried, from
its own database: after 60% of the first iteration it showed 79,789 markers
and was stopped.

Fix for the next run: no channel or strip is narrower than 100 um. The
outline that the macro stack then needs is 2589.44 um square with a
1480.28 x 905.76 um notch, and the utilization of the free area drops from
30.0% to 16.0%. It is the price of routing; the 45% target stays open.
