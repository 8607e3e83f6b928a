Where the cell area goes, and the sample clock's spread
=======================================================

Release 1.1 holds 363,376 um2 of cells at synthesis (after scan replacement)
and 537,343 um2 at sign-off (``runs/27``), 48% more. This record breaks the
growth down by kind, from a rebuild of release 1.1's flow inputs in an empty
build folder (commit bb3a47a, ``make close NUM_THREADS=8``, started
2026-12-28). The breakdown is ``make area-breakdown``
(``flow/area_breakdown.tcl``) on that build's routed database (the route
stage's output) and on its final database (the close stage's output), each
against its scan database. The clock figures are ``make clock-spread``
(``flow/clock_spread.tcl``) on the final database, extracted at the slow
corner, and on the global-route database with estimated parasitics.

This machine ran every stage slower than in ``runs/28``: placement 2,634 s
(1,839), the tree 154 s, global routing 4,574 s (1,869), the route stage
6,331 s (4,354), the reroute stage 633 s (472) and the close stage 2,121 s
(1,287). The route stage ended, as in ``runs/24``, at setup -0.020 ns, hold
+0.027 ns, 51 router markers and 24 pins over the slew limit, and the close
stage repaired them in the same four rounds as ``runs/24`` (setup +0.311 ns,
108 instances touched).

Cell area of the final database
-------------------------------

The final database holds 183,726 standard cells and 1,235,739 um2, of which
677,400 um2 are fill and 21,015 um2 taps. The rest, 537,324 um2, is
sign-off's cell area of ``runs/28``, whose base took the same path.

================================================= ====== ========= =======
class                                             cells  area um2  share of
                                                                   537,324
================================================= ====== ========= =======
synthesized logic at its synthesized size         30,955 175,904   32.7%
synthesized cells resized (at their new size)     9,571  150,571   28.0%
synthesized scan flops at their synthesized size  3,063  83,544    15.5%
repair buffers and repeaters                      5,127  61,229    11.4%
clock tree (builder's buffers, dummy loads,       1,850  37,903    7.1%
latency buffers, the tree and route stages'
own buffers, the close stage's two delay cells)
hold cells                                        1,834  18,121    3.4%
clock gates                                       263    5,265     1.0%
antenna diodes                                    1,837  4,597     0.9%
tie cells                                         51     191       0.0%
================================================= ====== ========= =======

From the scan database to this one, 60 synthesized cells (225 um2) were
removed and resizing added 52,133 um2. Scan flops are 31,074 um2 larger than
plain flops of the same drive, which is already in the synthesized area. The
routed database had the same classes within 0.1k um2 each, so the close stage
adds almost nothing; the global-route database had them within 0.5k um2,
without the diodes.

=========================== ======= =============================================
growth                      um2     cause
=========================== ======= =============================================
resizing                    +52,133 6,251 logic cells up by 44,563 um2, nearly all
                                    by the slew repair of the global-route stage
                                    (``repair_design -slew_margin 40``: 7,510 slew
                                    violations, 6,952 cells resized) and of
                                    placement (margin 20: 3,808 cells); flops up
                                    by 4,134 um2
repair buffers, repeaters   +61,229 By origin below
clock tree                  +37,903 1,028 builder buffers, 350 dummy loads, 94
                                    latency buffers, 254 clock-pin tile buffers,
                                    84 port-register balance buffers, 16 route
                                    stage clock repeaters, 2 close-stage delay
                                    cells
hold cells                  +18,121 Below
antenna diodes              +4,597  Antenna repair after detailed routing
=========================== ======= =============================================

Repair buffers and repeaters by the repair that named them:

============================================== ===== ========
origin                                         cells area um2
============================================== ===== ========
wire repeaters (``repair_design``)             3,578 45,028
load slew buffers (``repair_design``)          965   11,723
port input buffers                             328   2,522
capacitance and fanout buffers                 124   702
setup buffers and clones (``repair_timing``)   46    556
port output buffers                            71    533
route-stage repeaters                          7     105
macro output buffers (close stage)             8     60
============================================== ===== ========

The same, by the class of the net that they drive, traced back through
buffer chains to the original driver:

================== ====== ======== ==================================================
class              cells  area um2 largest nets
================== ====== ======== ==================================================
ring sums          944    15,076   the ring's row registers and the macros' write
                                   data
lane arithmetic    1,531  13,165   inside the lanes
pointer copies     370    6,573    ``dec_read_pointer[*]``, 10 to 13 buffers a bit,
                                   mostly ``buf_16``
register bus       453    6,076    ``port_address[*]``, about 19 buffers a bit
``scan_en``        145    3,949    128 ``buf_16``, 17 ``clkbuf_16``
slip controller    250    2,111
reset              128    2,016    ``smp_rst_n``: 124 repeaters (11 ``buf_12``, 29
                                   ``buf_16``, 49 ``buf_8``, the rest smaller)
lane settings      174    1,957
``adc_data``       256    1,922    the input buffer of each pin
macro read data    253    1,643
raw samples        141    1,393
``test_mode``      90     1,201
stage valid bits   59     1,174
corrected samples  56     906
others             277    2,069
================== ====== ======== ==================================================

Hold cells, by the class of the net that they delay:

================= ===== ======== ============================================
class             cells area um2 note
================= ===== ======== ============================================
register bus      442   4,383    227 of them reach only scan data pins
ring sums         310   3,122    173 reach only scan data pins
``adc_data``      256   2,563    one a bit
pointer copies    150   1,496
``reg_wdata``     148   1,414
slip controller   119   1,179
lane arithmetic   117   1,166
``reg_addr``      74    686
corrected samples 57    566
``enc_pos``       32    320      one a bit
others            129   1,227
================= ===== ======== ============================================

What a tighter placement or a flow setting removes
--------------------------------------------------

* The repair buffers and the resizing together are 113k um2, 31% of the
  synthesized area, and most of it is slew repair: ``repair_design``'s wire
  repeaters (45.0k um2) and load-slew buffers (11.7k um2), and the upsizing
  of the global-route stage. That stage repairs slew with a 40% margin (to
  0.45 ns of the 0.75 ns limit), because one 979 um net read 0.998 ns once
  routed in an earlier run. Since then the close stage repairs slew on
  sign-off's extraction (``runs/24``), so a smaller margin at global routing
  is the first lever on the area. It changes the layout and was not tried
  here. The repairs also follow wire length: the pointer copies, the register
  bus and the ring sums fan out over the whole north arm, and the lanes sit
  where their nets pull them, so some lane nets span their own lane. A
  data-flow placement with each lane row next to its stage shortens the ring
  sums and the corrected samples, but lengthens the raw samples and the
  register bus, which then reach the north strips (``runs/30``).
* ``scan_en`` and ``smp_rst_n`` are buffered by the resizer as long chains of
  large buffers (145 and 124 cells, 6.0k um2 together). A balanced buffer tree
  would save part of that area. For the reset it would also shorten the
  recovery paths to ``u_ring.sum_data`` that set the 78 MHz revision's worst
  slack (``runs/25``). This is a flow change and was not made here.
* The hold cells on ``adc_data``, ``reg_wdata``, ``reg_addr`` and ``enc_pos``
  come from the minimum input delay of zero against a clock that reaches the
  input registers 2 to 3 ns after the port at the fast corner. They belong to
  the port budgets, not to the floorplan. The hold cells on the register bus
  and the ring sums that reach only scan data pins (400 cells) are shift-mode
  hold fixes between scan neighbours. We read them as clock skew between
  neighbours on different branches of the tree; this was not traced.
* Taps (21k um2) and fill lie outside sign-off's cell area; both follow the
  core area.
* The tree builder chose ``clkbuf_16`` for all 1,028 of its buffers and 94
  latency buffers (28.1k um2), although its list also offers ``clkbuf_4``
  and ``clkbuf_8``. A tree stage run on the rebuild's placed database with
  only ``clkbuf_4`` and ``clkbuf_8`` in the list (``flow/cts.tcl`` edited in a
  scratch copy, 4 threads) still used 856 ``clkbuf_16`` of 1,028, with 172
  ``clkbuf_8``, and saved 1.9k um2 of tree buffers. The list is not the
  lever, so the flow keeps it.

No change was made from this record in this session: each of the fixes above
changes the layout, and is judged only by a new run through sign-off.

The sample clock's spread
-------------------------

The integration notes give the sample clock at its pins 4.762 to 7.914 ns
after the port at the slow corner, from the timing models of ``runs/27``
(their smallest and largest clock tree paths). ``make clock-spread`` on the
rebuild's final database, extracted at the slow corner, reads the late and
early arrivals of the rising edge with the 5% OCV derate:

=========================================== ========= ======= ======= ======
arrival at the slow corner, ns              earliest  latest  mean    spread
=========================================== ========= ======= ======= ======
late, final database                        5.222     8.531   7.291   3.309
late, without the close stage's delay cells 5.222     8.531   7.291   3.309
early, final database                       4.725     7.718   6.597   2.994
late, global-route database (the tree only) 4.458     7.781   6.479   3.323
=========================================== ========= ======= ======= ======

The close stage added two clock delay cells (``clkdlybuf4s50_1``, 0.823 and
0.818 ns), in front of the ``sum_valid`` port register and of the slip loop's
``gap_e1``. Neither register is the earliest or the latest sink, so the
spread is the tree's own, and the close stage moved two of the 5,184 sinks.
The sinks (flop, clock-gate and SRAM clock pins) sit 12 to 21 buffer levels
from the port on the final database, 88% of them at 17 to 20. 82% of them
arrive within 1.25 ns (6.75 to 8.00 ns). The spread comes from the few
sinks at either end: 70 arrive before 6.00 ns and 49 after 8.25 ns.

Route stage repeatability
-------------------------

``runs/26`` parted from ``runs/24`` and ``runs/28`` by one route guide in
round 2 of the route stage's post-route repair. Two plain global routes of
the rebuild's tree database (``global_route -congestion_iterations 30
-allow_congestion``, 2 threads, address-space randomization on) wrote
identical guide files (MD5 243f60e8...). Two further runs at 4 threads
routed the same database, swapped 29 ``buf_4`` cells for ``buf_8``,
legalized and rerouted incrementally (``global_route -start_incremental`` and
``-end_incremental``); their guide files were identical too (MD5
44f08ec9...). Global routing, full and incremental, is therefore repeatable
on a database without wires. What is left is the detailed router and the
incremental global route on a database with wires, as in the post-route
repair; neither was tried twice here.

The rebuild's own route stage changed 257 instances in round 2 of its
post-route repair, as ``runs/26`` did, and its detailed router
then read 432,414 route guides, as in ``runs/24`` and ``runs/28``. So far
three runs at these inputs read 432,414 and one (``runs/26``) read 432,415.
The cause stays untraced.
