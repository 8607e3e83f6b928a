Outline attempts
================

The locked limits carry the outline goal of the specification: a die of at
most 4,930,000 um2, which is the box at 45% utilization of the free area with
the first synthesis's 363,376 um2 of cells. The signed-off floorplan (runs/15,
runs/16) has a 2589.44 um core and 16% utilization. We tried three
floorplans at the goal, each judged by a global route of its placed database
(``flow/route_probe.tcl``, the layer adjustments of the global-route stage),
and then sized the outline from their figures.

Every attempt ran with 4 threads from a copy of the same synthesis and scan
database, in its own build folder. Utilization is cell area over the free
area (core less notch, macros and 15 um halos), at synthesis and after
placement (``make check-floorplan`` on the placed database, by region).
Overflow is the probe's total over met1 to met4. Crossings count the nets
with pins both below and above a macro level (``flow/crossings.tcl``),
against the vertical tracks on met2 and met4 in the corridors and gaps after
the layer adjustments. ``flow/congestion.tcl`` sorts the congested gcells of
the global route's report by region. Overflow "across a macro" is wiring that
found no track round the macros and was forced across them, and overflow "in
the notch" wiring that cut through the notch, where every layer is blocked.

Attempt 1: the plan's serpentine (commit e55fe17)
-------------------------------------------------

Core 2208.64 um square, die 4,926,624 um2, notch 1673.48 x 582.08 um, west
arm 534.98 um, corridors 24.38 um, gaps 55.29 um, strips 50.87, 137.60,
137.60 and 50.87 um (top to bottom). Lanes of rows 1 to 7 in the strips beside
their stages, row 0 free, designed pin order, and timing-driven placement
keeping none of its own buffers. The design review of this plan (third
review in the design review) found ten faults before the run, three of them
high: the ADC bus cannot pass the position macro, nothing can leave the inside
corner, and the first macro level is crossed by about 135% of its tracks.

The run bore them out. Placement left 485,284 um2 of cells (61.8% of the free
area; west arm 69.5%, north arm 60.9%, inside corner 78.2%), of which 70,812
um2 were repair buffers on long nets, 539 of them on the raw samples alone.
Placed WNS was -0.958 ns and the slip loop 0.237 ns short of the 0.51 ns it
needs. The clock tree's legalization failed (DPL-0036) on slip-controller
cells and clock buffers beside the position macro. The probe overflowed by
153,090::

    met1    195453   197945   101.27%   8 /  3 / 39490
    met2    184590   249632   135.24%   2 / 12 / 88416
    met3    203124   164259    80.87%  10 /  3 / 14489
    met4    127466    72110    56.57%   3 /  5 / 10695

Of the 36,008 that the congestion report places, 8,631, 7,391 and 5,022 were
forced across the macros at levels 0, 1 and 2, and 4,672 ran through the
notch, which has no tracks. The crossings were 428, 356 and 238 nets against
381 tracks.

Attempt 2: the review's fixes (commit 8455755)
----------------------------------------------

Core 2208.92 x 2208.64 um on the site grid, notch 1584.24 x 614.72 um, a
130 um passage beside the position macro (west arm 624.68 um), a bottom strip
of 88 um, the lanes placed by the ring's bit map, every west-edge pin below
the position macro, and one region per strip, so that the rows sharing a
strip share its fill.

The strip-wide regions let a lane's cells spread along its strip: lane 7's
multiplier took 19.85 ns through 9 repeaters, and placed WNS fell to
-7.387 ns (TNS -83.149 ns). Fill was the same as before (61.6%; west arm
70.6%, inside corner 76.1%), and the probe overflowed by 172,338 (met2 at
137%), 10,391 of it across level 0 and 8,054 through the notch. The
crossings were 456, 368 and 227.

Attempt 3: lanes of rows 0 to 3 in the west arm (commit 80e376c)
----------------------------------------------------------------

The specification's first arrangement, sized at the goal: the lanes of rows 0
to 3 beside their input registers in a west arm of 767.74 um (notch
1441.18 x 674.56 um), rows 4 to 7 in the strips at their banks, each row in a
region over two columns. Placement left 484,448 um2 (61.4%; west arm 65.1%,
inside corner 70.1%), WNS -2.263 ns, slip loop 0.041 ns. The probe
overflowed by 141,140 (met2 at 134%), again mostly across the macros (9,534
at level 0) and through the notch (6,610), and the crossings rose to 484, 338
and 193: with the west arm full, cells of every kind spilled north of the
first level.

What limits the goal
--------------------

In all three, global routing needed about as many tracks as the block has:
total usage was 96%, and met2, which carries every vertical net, was at 134
to 137%. No signal layer crosses a macro (met1 to met3 are blocked over the
whole macro and met4 over 98% of its width), so every net between two macro
levels has 159.6 um of corridors and gaps, 381 tracks, and between 338 and
484 such nets crossed the first level. Placement added 33% to the cell area,
twice the growth at 2589 um without the placer's own buffers, because the
raw samples, the register bus and the pointer copies run 1 to 2 mm and were
buffered for slew. The free area is then 61% filled on average, and the
inside corner over 70%.

Sized outlines
--------------

The closing outline was sized from these figures: corridors and gaps wide
enough that the crossings take a third to a half of their tracks, and regions
that hold their cells at about 55% after the growth measured at placement.
The arrangement is that of attempt 3, which had the least overflow and the
best timing of the three. Each try below changes one thing, read from the
one before. The first two were probes of the placement; the others ran the
clock-tree and global-route stages (``make grt``), with the flow's 30
congestion iterations.

======= ====================================================== ======== ======== ========== =========================================
commit  layout                                                 placed   placed   overflow   where it sits, and what failed
                                                               WNS      fill
======= ====================================================== ======== ======== ========== =========================================
80e376c 2300 um, west arm 891 um, gaps 101 um                  +0.316   41.7%    49,515     across level 0 (8,847), through the
                                                                                            notch (7,556); the tree's
                                                                                            legalization failed by ring macro 0
e2a1af5 2300 um, west arm 30 um taller                         +0.204   40.4%    32,828     across level 0 (9,994) all along the
                                                                                            west column, through the notch
                                                                                            (7,047); the tree failed (5 cells)
12e1fb3 2318 um, west gap 150 um, east gap 70 um               +0.137   (a)      36,594     across level 0 (8,460), through the
                                                                                            notch (7,210)
de506a6 2318 um, position macro 60 um lower (149 um below      +0.364   37.6%    12,522     across level 0 (5,239), through the
        ring macro 0)                                                                       notch (3,680), west corridor (976)
52bd7a4 the same, gaps without rows                            (a)      (a)      32,076     stopped after global routing
c045951 de506a6's layout, box 55 um taller (2371.84 um),       +0.445   34.6%    2,308      west-edge pins below the position macro
        bottom strip 129 um                                                                 and the corridor beside it (1,581),
                                                                                            the passage beside it (422)
4ef4801 the same, west-edge pins two tracks apart              +0.807   34.6%    1,258      below and beside the position macro
                                                                                            (816), west corridor (143)
======= ====================================================== ======== ======== ========== =========================================

(a) not measured.

Lowering the position macro did most: the slip controller no longer pressed
against ring macro 0, the slip loop went from 0.137 ns short to 1.457 ns of
slack, and the global route's wire length fell from 5.47 m to 4.25 m. The
wider west gap alone did nothing measurable, and gaps without rows made the
overflow worse, since their cells moved into the west arm and the strips
beside it. At 2318 um the first level is crossed by 208 nets against 642
tracks (32%), so the overflow that is left comes from where those nets leave
the west arm, not from the number of tracks between the levels. Global
routing took the west arm's nets to the centre and east straight through the
notch, which has no tracks at all (overflow spread evenly over its first
550 um), and those to the west column over ring macro 0, because the 75 um
bottom strip, where they turn east and north, was full.

The taller bottom strip took the overflow from 12,522 to 2,308: 13 were
left in the notch and none across a macro, and what remained sat
in the south-west corner of the west arm, where 82 west-edge pins stood one
met3 track apart below the position macro. Two tracks apart, they left
1,258 (met1 129, met2 436, met3 243, met4 450), almost all of it in the west
arm below and beside the position macro, where the lanes of rows 0 to 3, the
slip controller and the input registers fill 54.4% of the free area and
wires from the south and west edges turn north.

No sized outline reached global routing without overflow in this session, so
the signed-off 2589.44 um floorplan stays the flow's default. The outline
goal and utilization stay open in ``signoff/pending``, with the best figure
(2317.94 x 2371.84 um, a die of 5,549,307 um2, 27.9%, 1,258 of overflow)
and its cause.
