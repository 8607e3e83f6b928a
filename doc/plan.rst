Etowah-TDI specification
========================

Etowah-TDI is the time-delay-integration core of one detector readout chip for
multi-beam wafer inspection. Each chip serves an 8 x 4 sub-array of beamlets.
On every cycle of the sample clock the block takes 32 eight-bit samples,
corrects each for its beamlet's gain and offset, and adds the samples of each
wafer point as the point passes under the eight rows. The stage position tells
the block when a point has moved by one row pitch. Four 11-bit column sums
leave the block on every valid cycle once the ring of partial sums is full.

The block is one flat level, ``etowah_tdi``, on sky130hd. The base revision is
closed at 75.0 MHz. A second revision at 78.0 MHz is derived from its routed
database by a timing ECO that keeps the RTL, floorplan, macros, pins, power
grid and clock tree.

The ports, registers, handshake and resets are specified in the interface
description (``doc/interface.rst``). This document covers the function, the
pipeline, the memories, the slip controller, the floorplan and the clocking.

Parameters
----------

============ ======= ==============================================================
name         value   meaning
============ ======= ==============================================================
``COLUMNS``  4       beamlet columns per block; 3 is also accepted
``ROWS``     8       beamlet rows; fixed
``D``        12      lookahead distance of the position stream, in entries
============ ======= ==============================================================

At ``COLUMNS`` = 4 the block has 32 correction lanes and nine ring macros. At
``COLUMNS`` = 3 it has 24 lanes and seven ring macros.

Function
--------

Sample sets and positions
~~~~~~~~~~~~~~~~~~~~~~~~~

A sample set is captured on every rising edge of ``clk_smp`` at which
``adc_valid`` is high. Sample ``adc_data[8*(COLUMNS*row+column) +: 8]`` belongs
to row ``row`` (0 to 7) and column ``column``. Row 0 sees a wafer point first.

The block keeps a 32-bit position register. It is loaded from ``enc_pos`` on
every edge at which ``enc_valid`` is high, whether ``adc_valid`` is high or not,
and is cleared by the sample-domain reset. A set's position is the value of
this register after the edge that captures the set, so a set captured together
with a valid encoder word takes that word.

Correction
~~~~~~~~~~

Lane ``l = COLUMNS*row + column`` corrects its sample ``x`` with its own offset
``o`` (8 bits, unsigned) and gain ``g`` (16 bits, unsigned, 0x1000 is unity)::

    d = x - o                          (signed, -255 to 255)
    y = floor((d * g + 2048) / 4096)   (arithmetic shift right by 12)
    c = min(max(y, 0), 255)

``c`` is the corrected sample. Every set uses one pair of values per lane: a
register write takes effect for the sets captured after it
(see `Register writes and whole sets`_).

Charge-transfer emulation
~~~~~~~~~~~~~~~~~~~~~~~~~

Each valid set written into the ring is an entry, numbered in order. The write
pointer ``W`` is the number of the entry being written, and the read pointer
``R`` is the entry read for it. An entry holds seven running sums per column.
Sum ``k`` of an entry holds rows 0 to ``k`` of one wafer point::

    sum0(W)   = c(row 0, W)
    sumk(W)   = sum(k-1)(R) + c(row k, W)        for k = 1 to 6
    column    = sum6(R)     + c(row 7, W)

The widths of sums 0 to 6 are 8, 9, 10, 10, 11, 11 and 11 bits, which is 70
bits per column, and the column sum is 11 bits. None of them can overflow.
The slip controller chooses ``R`` so that the stage has moved by one row
pitch between the entry ``R`` and the set being written.

Slip controller
~~~~~~~~~~~~~~~

Let ``s(n)`` be the position of set ``n`` and ``P`` the programmed pitch. Within
one fill the positions are unwrapped: ``u(n) = u(n-1) + delta(n)``, where
``delta(n) = (s(n) - s(n-1)) mod 2^32`` is at most 127 (a larger step is a
gap violation, below). At set ``n`` entry ``e`` is due when::

    u(n) - u(e) >= P

The controller advances ``R`` over due entries, by at most two per set. With
``r = R(n-1)`` the read pointer of the previous set:

* ``R(n) = r + 2`` if entry ``r+2`` is due,
* ``R(n) = r + 1`` if entry ``r+1`` is due and ``r+2`` is not,
* ``R(n) = r`` otherwise.

When more than two entries are due, the rest form a backlog, which the
following sets read at up to two entries a set. Positions are whole counts, so
at a step that is not a whole number of counts several entries share a count,
and the double step after a single missing cycle can bring three or four
entries due at once (four at 0.6 counts per set). A two-bit count of the valid
sets in a row with entry ``r+3`` due tells the RATE check how long the backlog
has lasted.

The decision is made only for valid sets. The travel ``u(n) - u(R(n))`` is
kept in a register, which with ``R`` and the backlog count is the only state of
the decision. The compare, the travel update and the pointer update form one
cycle and cannot be spread over more.

Fill and restart
~~~~~~~~~~~~~~~~

A fill starts at a set ``F`` when the host enables the block, when the host
writes the pitch while the block is enabled, or when a set violates the
operating range. For the set ``F`` the read pointer is ``F-1``, whose position
is taken as ``s(F)`` and whose sums read as zero. The travel therefore starts
at zero and the first entries of a fill are one row deep.

The depth of an entry is the number of rows in its sums. Entry ``F-1`` has
depth 0 and an entry ``e`` written with read pointer ``R(e)`` has depth
``min(7, depth(R(e)) + 1)``. A set's column sums are valid, and ``sum_valid``
is high for it, when the entry ``R(n)`` has depth 7, the block is enabled and
the set is not the first of a fill. Because ``R`` never moves back and depth
never falls along the ring, a counter of the depth of entry ``R`` and one
boundary register (the first entry one row deeper than ``R``) replace
per-entry flags.

Operating range
~~~~~~~~~~~~~~~

====================== ===================================================================
limit                  value
====================== ===================================================================
window ``W - R``       32 to 496 entries
step                   the larger of ``P/496`` and 0.2 to the smaller of 63 and ``P/32``
                       counts per set
gap                    at most 127 counts between consecutive valid sets, never negative
rate                   the RATE check below passes
pitch                  32 to 31248 counts (the step and window limits together)
====================== ===================================================================

In steady motion at any step within the range, the rate limit allows single
cycles with ``adc_valid`` or ``enc_valid`` low, one per window. The step after
such a cycle is up to twice the usual, so several entries can fall due at once
(four at 0.6 counts per set), and the backlog is read within two sets. Two or more missing cycles in a row
while the stage moves can fail the check. The lower limit of 0.2 counts per set
keeps a count to at most five entries, six after a missing encoder word, and a
backlog of six clears within two sets.

Each valid set of a fill except its first is checked in this order, and the
first check that fails sets its sticky bit in ``STATUS``, drops ``sum_valid``
for that set and restarts the fill at that set (``F = n``):

===== ================================================================================
bit   check at set ``n``, with ``r = R(n-1)``
===== ================================================================================
GAP   ``delta(n) > 127`` (this includes a position that moved back)
SHORT entry ``r+1`` is due and ``n - (r+1) < 32``
RATE  entry ``r+3`` is due, and either ``delta(n) > u(r+3) - u(r) + 1`` or entry
      ``r+3`` was also due at the two valid sets before in this fill
LONG  ``n - R(n) >= 504``
===== ================================================================================

The 504-entry restart limit lies eight entries past the 496-entry operating
limit, so a stage at the slowest legal step (window of exactly 496 entries) runs
without restarts. The 512-entry ring still has room for it. The first set of a
fill that the host started is not checked. The set that failed a check becomes
the first entry of the new fill and is checked again only through the sets
that follow it.

Register writes and whole sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file performs each access at one rising edge of ``clk_smp``, the
access edge. Every set captured at a later edge uses the new value of the
written register, in every pipeline stage, and no earlier set does. This holds
for gains, offsets, the pitch and the enable. A pitch write while the block is
enabled starts a fill at the first set captured after the access edge, so no
valid column sum mixes two pitches.

Implementation
--------------

Pipeline
~~~~~~~~

We number the edges of ``clk_smp`` from the edge that captures a set at the
pins (E0). Each set carries a valid bit through E0 to E7 in flops without a
clock gate, and every stage's clock gate opens on the valid bit of the set that
the stage captures. A set therefore moves one stage on every cycle whatever
``adc_valid`` does later, and the pipeline drains at the end of a swath.

====== ================================== ==============================================
edge   correction lane                    slip controller and ring
====== ================================== ==============================================
E0     input registers by the pins        position register by the west pins
E1     ``x - o``, 9 bits signed           position step, gap check, table load
E2     multiplier, partial products       decision: travel, compare, pointer update
E3     multiplier, sum and rounding       pointer copies registered beside the macros
E4     saturate to 8 bits                 macros capture the read address, data out
                                          after the falling edge
E5     corrected row at its ring stage    read data captured beside each macro
E6                                        stage adders: new sums and column sums
E7                                        macros capture the write data
====== ================================== ==============================================

The column sums and ``sum_valid`` of a set captured at edge E0 leave the output
registers at E6, so the latency from the last row's sample at the pins to its
column sum at the pins is exactly six cycles, against the limit of eight.
``sum_data`` changes only with ``sum_valid`` high and holds its value
otherwise.

A ring entry is written at E7 and read no earlier than the E4 of a set 32
entries later, so reads never meet writes of the same entry.

Memories
~~~~~~~~

The ring uses ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Port 0 writes entry
``W`` and port 1 reads entry ``R``. An entry's 288 bits are laid out in stage
order:

============ ========= ===========================================
bits         width     content
============ ========= ===========================================
7:0          8         position copy byte (see `Lookahead table`_)
39:8         4 x 8     sum 0, columns 0 to 3
75:40        4 x 9     sum 1
115:76       4 x 10    sum 2
155:116      4 x 10    sum 3
199:156      4 x 11    sum 4
243:200      4 x 11    sum 5
287:244      4 x 11    sum 6
============ ========= ===========================================

Column ``column`` of sum ``k`` sits at the sum's base plus ``width*column``.
Macro ``m`` holds bits ``32*m+31`` to ``32*m``. At ``COLUMNS`` = 3 the 218 bits
fill seven macros and the top six bits are unused.

The low byte of every entry's position is also written to a
``sky130_sram_1kbyte_1rw1r_8x1024_8`` macro. The kit has no 8-bit macro with
512 words, so address bit 9 is tied low and half of it is unused.

All ring macros and the position macro are read at the same pointer ``R``, on
valid sets only, one cycle after the decision. The read data leaves the macro
after the falling edge and is captured at the next rising edge beside the
macro. In test mode every chip select is held off.

Lookahead table
~~~~~~~~~~~~~~~

The decision at a set needs the position bytes of entries ``r+1``, ``r+2`` and
``r+3`` in the cycle in which it is made. The memories return data four cycles
after the pointer changes, and ``R`` can move two entries in each of them, so
the controller keeps a 16-entry table of position bytes indexed by entry
number modulo 16. The unsigned difference of two low bytes is exact because
consecutive entries of a fill lie at most 127 counts apart.

Two read streams fill the table at the shared pointer ``R``:

* the position macro is written at address ``W-D`` with the current set's
  position byte, so reading it at ``R`` gives the byte of entry ``R+D``,
* the copy byte of ring macro 0 is written ``D+1`` entries late: macro 0 is
  written at address ``W-D-1`` with the current position byte and with the
  sum bits of entry ``W-D-1``, which wait ``D+1`` valid sets in a delay line.
  Reading it at ``R`` gives the sum bits of entry ``R`` and the byte of entry
  ``R+D+1``.

Together the two streams deliver every entry ahead of ``R`` even when ``R``
advances by two on every set. With up to five reads in flight, ``R`` lies at
most ten entries past the pointer of the last read that has returned, so entry
``r+3`` lies at most 13 entries past it, which ``D + 1 = 13`` just covers.

At the start of a fill the write side loads the table with the bytes of the
first 16 entries (``F`` to ``F+15``) as they arrive. After that only the read
streams fill it. A stream result is used only if its read was issued in the
current fill with ``R >= F``. Reads in flight when a fill starts, and reads at
``F-1``, are discarded, so a restart cannot load bytes of an older fill into
slots that now belong to the new one. The one result that returns at the very
edge of the fill start is still written, because the decision comes too late
to stop it. The write side reloads every slot during the first 16 sets of the
fill, and until then only the byte of entry ``F`` decides anything. While
``R = F-1``, no entry of the new fill has been due, and the SHORT check
restarts the fill if one falls due before the write side has loaded it.

Correction lanes
~~~~~~~~~~~~~~~~

The 9 x 16 multiplier takes two stages because a full adder takes about
1.2 ns at the slow corner. The first stage forms the two 9 x 8 partial
products of the gain's low and high bytes, and the second adds them with the
rounding constant. Each lane and its gain and offset registers are placed
together. The gain register is read only in the first multiplier stage, one
cycle after the offset, so the register file loads a gain one cycle later than
an offset to keep writes aligned to whole sets.

Register port
~~~~~~~~~~~~~

A front end in the ``clk_reg`` domain registers the request and holds the
address, direction and write data in flops without reset. The request level
crosses to ``clk_smp`` through a two-flop synchronizer. The register file in
the ``clk_smp`` domain performs the access, holds the read data in flops without
reset, and raises its acknowledge, which returns through a two-flop
synchronizer. The read data is therefore a qualified crossing. The front end
owns ``reg_ack`` and ``reg_rdata``. Its behaviour at resets is given in the
interface description.

Modes, scan and clock gating
----------------------------

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both are
1 and both clocks run at 20 MHz. Every flop is scanned, in nine chains split by
clock domain (eight on ``clk_smp``, one on ``clk_reg``) and ordered by
placement. No chain ends on a synchronizer's first stage. ``test_mode``
bypasses the reset synchronizers, opens every clock gate and holds every
macro's chip selects off.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper. They gate
each pipeline stage on the valid bit of the set that it captures, the delay
line of macro 0 on valid sets, and each register of the register file on its
own write. Status flags and valid bits are held in flops without a gate.

Floorplan
---------

The outline is an L whose bounding box is near square, with the south-east
fifth notched out for the chip's bias and reference generator. The free area is
the core of the L less the macros and a 15 um halo around each. The
specification asks for 45% utilization of the free area at the first
synthesis, a die of at most 4,930,000 um2. The notch carries no rows, cells,
pins or metal of ours.

* The north arm holds the nine ring macros in three columns of three, in stage
  order as a serpentine. The west and east columns run north in R0 and the
  centre column runs south in MX. Each macro's read edge faces the next
  macro's write edge across a strip that holds the capture registers, stage
  adders and write registers for the bits that pass.
* Four horizontal strips run the width of the north arm: along the notch
  (bottom), between the first and second macro levels (lower), between the
  second and third (upper) and along the north edge (top). The top strip
  carries the turn between the first two columns and the output registers by
  the ``sum_*`` pins, the bottom strip the turn between the last two columns.
* The west arm holds the position macro by the west edge, the ADC input
  registers along the south edge, the slip controller, the register port and
  the correction lanes.
* The lanes of rows 0 to 3 stay in the west arm by their input registers, and
  the lanes of rows 4 to 7 go to the north-arm strips beside the ring banks
  that hold their sums, one row a strip. Each of these placements is a region
  bound to a group (``flow/regions_compact.tcl``), which both global placement
  and legalization honour. Before the groups, no region was honoured
  (``runs/20``), so in every layout up to release 1.1 most lanes sat in the
  west arm where their nets pulled them. Release 1.1's outline is built
  without regions, as it was signed off.

The scripts find macros, pins and regions by query and compute every
coordinate from the macro sizes, the track pitches and the settings.

Sizes
~~~~~

A ring macro is 683.1 x 416.54 um and the position macro 455.3 x 446.46 um.
The ten macros with their halos take 3.10 mm2. The first synthesis gives
363,376 um2 of cells after scan replacement, so 45% of the free area needs a
box of 2209.2 um.

No signal layer crosses a macro: met1 to met3 are blocked over the whole
macro and met4 over 98% of its width. Every net between two macro levels
therefore runs through the two edge corridors and the two gaps between the
columns, at 3.26 vertical tracks per um on met2 and met4 (2.39 after the
layer adjustments of global routing). At the 2209 um box these are 159.6 um
wide, 381 tracks, and three layouts at that box crossed the first level with
428 to 484 nets. Their placement added 33% to the cell area, and global
routing overflowed by 141,000 to 172,000 with met2 at 134 to 137% of its
tracks (``runs/17-outline-attempts.rst``). The outline goal is not met.

The signed-off floorplan of the earlier releases (``flow/floorplan.tcl``) has a
core 2589.44 um square with a notch of 1480.28 x 905.76 um, 100.64 um strips
and channels, 49.68 um edge corridors without rows, a free area of 2.27 mm2
and 16% utilization.

A smaller outline is sized from the attempts' figures
(``flow/floorplan_compact.tcl`` with the settings ``flow/outline_2318.tcl``). It is the flow's default since commit
1bf21d1; the 2589.44 um floorplan above is built with ``flow/settings.tcl``
and ``flow/floorplan.tcl``. Its corridors give each of the ten port-0
side pins three tracks beside the halo (24.38 um), the west gap takes 68% of
the width between the columns (149.52 um), and the position macro stands 60
um below the notch line, 149 um below ring macro 0. At a 2317.94 x 2317.44 um
core (30.2%) the first macro level is crossed by 208 nets against 642 tracks,
yet global routing overflowed by 12,522: the nets from the west arm to the
centre and east cut through the notch, and those to the west column crossed
ring macro 0, because the 75 um bottom strip where they turn was full. The box
is therefore 54 um taller, 2317.94 x 2371.84 um, for a 129 um bottom strip
(overflow 2,308), with the west-edge pins three tracks apart, the passage
beside the position macro 486 um wide (notch 1337.22 x 821.44 um) and a
target density of 0.55 (``runs/17``, ``runs/20``). The die is 5,549,307 um2
and the utilization 27.9% at synthesis, so the outline goal is not met.
Its first run to detailed routing (commit d4e52b9, with a 466 um passage,
``runs/20``) overflowed global routing by 211 beside the position macro and
left 66 router markers in the corner at the west-edge pins. With the 486 um
passage the global route of the tree's database had no overflow (probe p1).

The markers at the pins came from hold cells. ``enc_pos`` has a minimum input
delay of zero against the mean clock arrival, and the position registers'
gated clock arrives about 0.7 ns after the mean at the fast corner, so each
bit takes two or three hold delay cells, and these were legalized next to the
pins. ``flow/outline_2318.tcl`` keeps a placement blockage 20 um deep in
front of the west-edge pin group (tap columns excepted) and a free site on
each side of every hold delay cell. Its first sign-off run (commit f229970,
``runs/21``) left no marker at the pins and failed on four items: setup
-0.020 ns on the slip loop, the port skew of the ``sum_valid`` register
(0.846 ns), slew and capacitance on the read-data nets of ring macro 6, and
the recorded figures. Global routing overflowed by 339 where the west and
east gaps enter the first macro level, and one net there crossed ring macro
0 after detailed routing (51 markers), which the reroute stage clears.

Data-flow placement at the outline goal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions are bound to groups, so the structure that the plan was sized for
can now be built. We place it first at the goal's box and then at a box sized
from the review of this plan (design review, fourth review) and from the
goal's run. The settings are in ``flow/trials/``: ``plan_goal.tcl`` and
``plan_2290.tcl``, and ``free_2290.tcl`` for the 2290 um box without regions.

Each region holds its cells as follows:

============== =================================== ==========================
region         members                             placed where
============== =================================== ==========================
west arm       slip controller, lanes of rows 0-3  west of the notch, below
               with their gain and offset          its top, beside and below
               registers                           the position macro
bottom strip   lanes of row 5                      along the notch, whole
                                                   width
lower strip    lanes of row 4                      between levels 1 and 2
upper strip    lanes of row 6                      between levels 2 and 3
top strip      lanes of row 7                      along the north edge
============== =================================== ==========================

The input registers, the register port, the ring's stage logic and the pointer
copies belong to no region. The placers keep every such cell out of the
regions, so the regions leave three rows along every macro edge for the
capture and write registers and the pointer copies, a 30 um band along the
south edge for the input registers, and a 60 um band along the west corridor
for the register port and the encoder registers. The groups bind global
placement only and are dropped before the repair that follows it, since the
repair's buffers on long nets through a region could not be legalized
outside it. Clock-tree, repair and ECO buffers therefore go where they are
needed.

The fill of each region is planned with the growth from synthesis to sign-off
of release 1.1: 363,376 um2 at synthesis against 537,343 um2 at sign-off, a
factor of 1.48 (``runs/27``). At placement the growth is smaller, about 1.25.
A lane row is 32.5k um2 at synthesis and the ring's logic 45k um2.

==================== ============ ============ ============ ============
figure               goal box     2290 um box  release 1.1  source
==================== ============ ============ ============ ============
core, um             2208.92 x    2289.88 x    2317.94 x    floorplan
                     2208.64      2298.40      2371.84      report
die, um2             4,927,246    5,313,469    5,549,307
notch, um            1384.14 x    1414.96 x    1337.22 x
                     704.48       742.56       821.44
west arm width, um   824.78       874.92       980.72
passage beside the   330          380          486
position macro, um
strip heights, um    53.1, 73.5,  85.7, 80.3,  129.2, 58.6,
(bottom, lower,      73.5, 53.1   80.3, 58.5   58.6, 53.1
upper, top)
gaps between columns 55.43,       136.77,      149.52,
(west, east), um     55.43        55.05        70.36
tracks of the west   191          385          416
corridor and gap
nets leaving the     at least     at least     208 across
west arm northward   287          287          the level
==================== ============ ============ ============ ============

The tracks are counted at 2.39 adjusted vertical tracks per um on met2 and
met4. With rows 0 to 3 in the west arm, the nets that leave it northward are
the corrected samples of rows 0 to 3 on their way to their stages in the west
and centre columns, the raw samples of rows 4, 6 and 7, and about 90 others:
the register bus to the lanes, the pointers to the copy registers beside the
upper macros, the decision and chip selects, the ring's reset and the scan
chains. Those that find no track above the west arm turn east along the bottom
strip to the east gap. At the goal the west corridor and gap carry 191 tracks
for at least 287 nets, so the goal box cannot route with this structure
(fourth review, P2). The 2290 um box gives the west gap all but the east gap's
55 um, and the bottom strip 26 rows for the nets that turn east.

The notch stays a fifth of the box. Its height follows from the west arm's
width, which is the position macro, its corridor and halo, and the passage
beside it. The passage is chosen so that the west arm and the strips fill
about alike after growth. The position macro stands at the notch line, its top
one halo below it, so that the west-edge pins below it keep three tracks
apart.

The ADC bus enters the south edge of the west arm in lane order. The input
registers of rows 0 to 3 lie above their pins in the west arm, next to their
lanes. Those of rows 4 to 7 send their raw samples north through the passage
beside the position macro and through the west corridor and gap.

The sample clock is built as one tree over both arms. In release 1.1 it
reaches its 5,184 sinks 5.22 to 8.53 ns after the port at the slow corner
(late, with the 5% derate, extracted), through 12 to 21 buffer levels. That
spread is the tree's own: the close stage's two delay cells move two sinks,
neither at either end (``runs/29``). The lanes of rows 4 to 7 bring their flops and clock gates to the
north strips, so the tree spans the same area with more of its leaves in the
north arm. What the tree is built to at a new outline (insertion delay, skew,
levels) is stated once an outline is chosen.

The runs are in ``runs/30``. At the goal box global placement did not
converge: the cells without a region did not spread in the bands and gaps.
At 2290 um the lanes stayed in their strips, but each lane stretched along
its thin strip, the wirelength doubled to 7.49 m and global routing
overflowed by 113,423; without regions the same box overflowed by 38,372.
The sized outline of release 1.1, placed without regions, therefore stays
the default, and the outline goal stays open.

Pins
~~~~

The ADC bus is on the south edge west of the notch, the column sums on the
north edge, and the encoder, register port, clocks, resets and scan ports on
the west edge. No pin lies on the notch, the east edge or beside a macro on
the west edge. In the signed-off floorplan the placer orders the pins within
those stretches after a first global placement. The sized outline places them
by design: the ADC bus in lane order
with ``adc_valid`` in the middle, the column sums over ring macro 8 column by
column, the west-edge groups below the position macro three tracks apart, and
each scan chain's two ends together at the free stretch nearest its band. Signals use met1 to met4.

Clocks
------

``clk_smp`` enters on the west edge and is built as one tree over both arms.
The SRAM clock pins are hung on the register tree after the tree is built and
balanced against the registers that they talk to, because the read data is
captured half a cycle after the falling edge. ``clk_reg`` has a small tree in
the west arm. The two clocks are asynchronous. Every crossing between them is a
two-flop synchronizer or data qualified by one, and keeps a bounded delay in
the constraints.

Port budgets count from the mean clock arrival of the registers on port
paths, and each of those registers must arrive within 0.5 ns of that mean
(3% of the period or 500 ps, with macros). The column-sum registers behind
the output gate and the chain ends deep in the north arm arrive up to 1.2 ns
after the ADC registers, so after the tree the early port registers get
clock buffers ahead of them until all lie within 0.4 ns of the latest.
Registers and gates that hang on trunk nets of the tree, whose clock pins
would be slower than 0.22 ns at the slow corner (150 ps at the typical
corner is the limit), get a clock buffer beside them.

The level is flat, so sign-off's timing is the flat timing of the block.

In scan shift both resets are held released by the tester, so no reset edge
is timed against the shift clocks.

Closure
~~~~~~~

Setup is repaired to 0.3 ns after placement, the tree and global routing.
After detailed routing the routing stage extracts both corners with the kit's
rules, repairs slew, capacitance, setup (to 0.05 ns) and hold (to 0.02 ns),
moves only the new and resized cells and routes again, all in the same
session. The reroute stage then gives every net that the router left with a
marker a new guide (its pins' box, 10 um wider, on every signal layer) and
routes it again in a session of its own.

The close stage (``eco/rounds.tcl`` with ``ECO_ELECTRICAL=1``) takes the
routed base through the same rounds as the 78 MHz ECO, at 13.333 ns. Each
round extracts the layout as sign-off does, times both modes at the three
corners in sessions of their own, and stops once setup has 0.02 ns, hold is
met, no pin is over its slew or capacitance limit and every register on a
port path arrives within 0.4 ns of the mean clock arrival. Otherwise it
repairs on that extraction (``eco/repair.tcl``, ``eco/electrical.tcl``):

* a register on a port path whose clock arrives more than 0.4 ns early gets
  a delay cell (``clkdlybuf4s50_1``, about 0.8 ns at the slow corner) in front
  of its clock pin; in the sized outline's first sign-off the ``sum_valid``
  register arrived 0.846 ns before the mean;
* a register off the port paths with less than 0.6 ns of setup slack gets as
  many delay cells as its launched paths (0.5 ns kept) and its hold slack
  (0.1 ns kept at each corner) allow. The slip loop's ``gap_e1`` register is
  clocked 0.94 ns before the position register that starts the loop, whose
  branch the tree delays for the encoder port's budget, and the 78 MHz
  revision keeps the base's tree, so the 0.6 ns are left here for the shorter
  period;
* a macro output over its capacitance limit gets a ``buf_4`` just outside the
  halo level with the pin. The rows there were full, so the widest repeater
  within 40 um whose output slew is under 0.35 ns goes one size down and the
  buffer takes its sites; the buffers are legalized before any other change
  and held there;
* the driver of every net with a pin over 0.70 ns at the slow corner goes one
  size up;
* setup is repaired by sizing only and hold by the resizer.

The 78 MHz ECO runs the same repairs and ranks its rounds the same way, with
``ECO_CLOCK_CELLS=0``: it adds no clock delay cells, since its tree is the
base's, frozen. Its rounds first ran without the electrical repairs and
ranking, and in the empty-build run (runs/26) that kept a round with two pins
over the slew limit.

Only new and resized cells move, and only the nets whose pins changed are
routed again, in a session of their own with the DRT-1231 retries. The
rebuffering of the resizer is not used: a session that starts from a routed
database has no global route for a net with wires (``global_route`` routes 0
nets there), and rebuffering stopped on RSZ-0074 on such a net.

Power
-----

Rails are on met1. Straps run north on met4 in the standard-cell regions and
east on met5 across the whole block, over the macros, where they reach each
macro's met4 supply pins. The block's supply pins are on met5, where the
chip's straps cross.

The static IR drop stays within 3% per rail. Sign-off adds 3 mW per ring macro
and 1.5 mW for the position macro to the Liberty power of the macros, which
charges about 14 pJ on each clock edge of each port (about 4.1 mW per ring
macro at 75 MHz). The ring macros therefore draw about 9 x (3 + 4.1) = 64 mW
and all macros about 69 mW. The grid is frozen for the 78 MHz revision, so it
is sized for 78 MHz power and keeps the drop at or below 2.9% at 75 MHz.

Timing budget
-------------

Paths are timed at the slow corner (ss, 1.60 V, 100 C) with 5% OCV, 0.4 ns
setup uncertainty, and the SRAMs' typical view with a 10% derate. Hold is also
timed at the fast corner (ff, 1.95 V, -40 C) with 50 ps uncertainty.

======================================= ================================================
path                                    budget
======================================= ================================================
slip decision loop                      one cycle, 12.9 ns after uncertainty
pointer copy to the farthest macro      one cycle
macro read data to capture register     half a cycle less the macro's output delay
ADC pins to input registers             13.333 - 4.8 ns
encoder pins to input registers         13.333 - 6.0 ns
output registers to ``sum_*`` pins      13.333 - 6.4 ns
register port in and out                100 - 40 ns, 3 ns uncertainty
======================================= ================================================

The 78 MHz revision loses 0.51 ns on every path and may only resize, add or
move standard cells, touching at most 5% of the instances. The slip loop, the
pointer copies to the macros and the read capture cannot be shortened there, so
they keep at least 0.51 ns of slack at 13.333 ns after placement. The base flow
repairs setup with a margin of about 0.3 ns, so that few endpoints lie between
the two periods.

Size
----

We plan about 36,000 cells at four columns, most of them in the 32
multipliers. The count is taken at the first synthesis, and ``COLUMNS`` is then
set within 3 to 4 to come nearest that size.
