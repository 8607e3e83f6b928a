Etowah-TDI integration
======================

``etowah_tdi`` goes into the chip as one hard block on sky130hd. It is a flat
level with nine ring SRAMs and one position SRAM in an L-shaped core, clocked
by ``clk_smp`` and ``clk_reg``, with a functional mode (``func``) and a scan
shift mode (``shift``). We hand over the GDS, an abstract, the gate-level
netlist, timing models and parasitics at three corners, and the constraints of
both modes. The function and the ports are specified in the interface
description (Etowah-TDI interface).

Revisions
---------

Two revisions share the floorplan, the pins, the power grid and the clock tree.

========= =========== =========================================== ==============
revision  ``clk_smp`` built by                                    sign-off
========= =========== =========================================== ==============
base      13.333 ns   every stage from synthesis to GDS           SIGNOFF OPEN
78 MHz    12.82 ns    timing ECO rounds on the routed base        SIGNOFF OPEN
========= =========== =========================================== ==============

Both revisions are built at the sized outline (a 2317.94 x 2371.84 um core).
In the release 1.2 run (runs/33), the base revision passed every check of
sign-off but the outline goal. On that base the ECO read setup -0.028 ns at
12.82 ns. It aims at 0.3 ns. In its kept round it resized 11 cells (one
driver for slew) and moved 14, 25 instances in all, and reached +0.154 ns;
its later rounds added slew pins and no setup. The 78 MHz revision then
passed every check of sign-off but the outline goal, the frozen check
included (11 cells resized, 16 moved and 173 nets routed again by sign-off's
count). The
two revisions differ only in those cells and the nets routed again around
them, and their views in those and in the ``clk_smp`` period of the
functional SDC.

Release 1.2 was laid out from the RTL of commit e7c0d77. The RTL has changed
since then for findings DR19 and DR20 (the RATE check and the gates of the two
read and request holds), and no layout of the new RTL has been signed off, so
release 1.2's views do not carry those mends. The ports, registers and pins
are unchanged.

Views
-----

``make views`` writes the base revision's views to ``build/views`` and ``make
views78`` the 78 MHz revision's to ``build/views78``, each from its own final
database.

============================ =========================================================
file                         contents
============================ =========================================================
``etowah_tdi.gds``           the layout, copied from the final GDS
``etowah_tdi.lef``           abstract: size, signal and supply pins, obstructions
``etowah_tdi.v``             netlist without supply pins, fill and tap cells
``etowah_tdi_<corner>.lib``  timing model of the functional mode
``etowah_tdi_<corner>.spef`` parasitics extracted by OpenRCX
``etowah_tdi_func.sdc``      functional-mode constraints
``etowah_tdi_shift.sdc``     scan shift constraints
============================ =========================================================

========= ===================== ============================ ====================================
corner    standard cells        SRAMs                        extraction rules
========= ===================== ============================ ====================================
slow      ``ss_100C_1v60``      typical view, estimate       ``rules.openrcx.sky130A.max.calibre``
typical   ``tt_025C_1v80``      typical view                 ``rules.openrcx.sky130A.nom.calibre``
fast      ``ff_n40C_1v95``      typical view, estimate       ``rules.openrcx.sky130A.min.calibre``
========= ===================== ============================ ====================================

* Each corner is written in an OpenROAD session of its own. With several
  corners loaded, the fast model took the slow corner's clock-to-output and
  would hide hold misses at the top level.
* The timing models cover the functional mode with ``scan_en`` and
  ``test_mode`` low. They have no driving cell on the inputs, because the
  chip adds its own drivers. Shift-mode timing at the chip level needs the
  netlist with the SPEF and the shift SDC.
* The SDCs are the sign-off constraints as OpenSTA reads them on the extracted
  slow corner, written back in plain SDC. Each port budget refers to a named
  register near the mean clock arrival (``-reference_pin``), and the budgets
  keep their ``sky130_fd_sc_hd__buf_2`` driver and 20 fF load.
* The netlist leaves out fill and tap cells, which have no timing view, so
  that a timer links it without black boxes.
* The functional constraints take the ``clk_smp`` period from
  ``CLK_SMP_PERIOD`` in the environment, 13.333 ns when it is unset.
  ``make views78`` sets it to 12.82 ns for every session, and the read-back
  checks the period in the written SDC and in each model session.

Outline and keep-outs
---------------------

The block is the rectangle of the abstract's size, with the core inset by
5.52 um and 5.44 um. The south-east notch is kept free for the chip's bias and
reference generator. It holds no rows, cells, pins or metal of ours, and the
abstract leaves it unobstructed on every layer. Over the rest of the L every
layer from nwell to met5 is obstructed, so the chip routes nothing across the
block and meets it only at its pins.

.. include:: pin_table.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

Note that the abstract's size is the whole rectangle. A placer that keeps
macro boxes apart treats the notch as taken, so whatever the chip places there
must be allowed to overlap the block's box.

Pins
----

Signal pins stand on the west, south and north edges, on met3 at the west edge
and met2 at the south and north edges. No pin lies on the east edge or on the
edges of the notch. Each interface has its own stretch of edge, and within it
every bus is in index order from bit 0:

* West edge, south to north, three met3 tracks (2.04 um) apart, from y =
  62.90 to 228.14 um: ``enc_pos[0]`` to ``enc_pos[31]``, ``enc_valid``,
  ``clk_smp``, ``clk_reg``, ``rst_smp_n``, ``rst_reg_n``, ``scan_en``,
  ``test_mode``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
  ``reg_ack`` and ``reg_rdata``. The scan pins lie further north in pairs
  (Scan and test).
* South edge, west to east, 3.22 um apart: ``adc_data[0]`` to
  ``adc_data[127]``, ``adc_valid``, then ``adc_data[128]`` to
  ``adc_data[255]``.
* North edge, west to east: ``sum_data[0]`` to ``sum_data[43]``, then
  ``sum_valid``. Each pin is rounded to the met2 track grid, so the steps are
  0.46 to 1.38 um (0.92 um on average).

.. include:: pin_table.rst
   :start-after: .. pin-summary-start
   :end-before: .. pin-summary-end

The full list gives every signal pin in its order along the edge, south to
north on the west edge and west to east on the south and north edges.
Coordinates are pin centres in the block's frame.

.. include:: pin_table.rst
   :start-after: .. pin-list-start
   :end-before: .. pin-list-end

Supply
------

The block's supply pins are its met5 straps. They run east across the whole
core, VPWR and VGND alternating, and stop short of the notch beside it. The
grid generator also left one more VGND strap off the 27.2 um pitch, at
y = 1386.705 um, in five pieces, and the table counts it. It is there from
the grid stage on. It lies in the channel between the first and second macro
levels: outside the 15 um halos that channel runs from y = 1382.0 to
1404.66 um. The channel holds only one regular strap, VPWR at 1392.64 um. Our
reading, not confirmed from the generator's log, is that this strap is the
generator's repair of a channel without a VGND strap. The
chip connects to the block on these straps where its own straps cross it.
Because met5 is obstructed everywhere else over the L, a chip shape on met5
over the block must lie on a block strap of the same net.

.. include:: pin_table.rst
   :start-after: .. supply-start
   :end-before: .. supply-end

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Every crossing between them is
a two-flop synchronizer or data qualified by one, and both directions are
bounded at 10 ns by ``set_max_delay`` with no hold check.

=========== ====== =============== ==========================
clock       mode   period          uncertainty, setup / hold
=========== ====== =============== ==========================
``clk_smp`` func   13.333 ns       0.4 / 0.05 ns
                   (78 MHz:
                   12.82 ns)
``clk_smp`` shift  50 ns           0.4 / 0.05 ns
``clk_reg`` func   100 ns          3.0 / 3.0 ns
``clk_reg`` shift  50 ns           3.0 / 3.0 ns
=========== ====== =============== ==========================

The timing models give the insertion delay of each clock from its port to its
earliest and latest clock pin. The table gives the
smallest ``min_clock_tree_path`` and the largest ``max_clock_tree_path`` value
over both edges, from the base views of the run above; the 78 MHz views
differ by at most 1 ps. The close stage of that run added three clock delay
cells; which pins set the latest arrival was not read from this run.

=========== ================== ================== ==================
clock       slow               typical            fast
=========== ================== ================== ==================
``clk_smp`` 4.781 to 7.910 ns  2.726 to 4.458 ns  1.838 to 2.951 ns
``clk_reg`` 1.503 to 1.914 ns  0.826 to 1.059 ns  0.551 to 0.712 ns
=========== ================== ================== ==================

Both resets are asserted asynchronously and released through a two-flop
synchronizer on their own clock. Their minimum lengths are given in the
interface description (Etowah-TDI interface, section Resets). The
constraints bound the assertion from either reset pin to 6.0 ns, half a
sample period, and time no hold on it. In shift mode the tester holds both
resets high.

Port budgets
------------

The budgets are the locked limits of sign-off
(``signoff/etowah_tdi.limits.toml``), and the SDC of each mode carries its own. They count
from the mean clock arrival of the registers on port paths. Every port has a
``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load in both modes.

============================== ====== =========== ================ =================
ports                          mode   clock       input delay (ns) output delay (ns)
============================== ====== =========== ================ =================
``adc_*``                      func   ``clk_smp`` 0.0 to 4.8
``enc_*``                      func   ``clk_smp`` 0.0 to 6.0
``sum_*``                      func   ``clk_smp``                  0.0 to 6.4
``reg_*``                      func   ``clk_reg`` 0.0 to 40.0      0.0 to 40.0
``scan_in``, ``scan_out``      func   chain clock 0.0 to 10.0      0.0 to 10.0
every port                     shift  port clock  0.0 to 10.0      0.0 to 10.0
============================== ====== =========== ================ =================

In functional mode setup from ``scan_in`` is false, since the scan inputs
reach only the scan data pins of the first flops, which ignore them with
``scan_en`` low. Hold from ``scan_in`` is still timed. The resets have no
input delay (see above).

The views were read back by ``make views-check`` on the base's final
database and ``make views78-check`` on the 78 MHz database. Release 1.2's
record (``runs/33``) gives these slacks of the read-back, and the sign-off
slack of the 78 MHz revision at the slow corner:

=============================== ========== ===========
figure, release 1.2             slow (ns)  fast (ns)
=============================== ========== ===========
setup slack, base views         +0.503
hold slack, base views          +0.252     +0.021
setup slack, 78 MHz sign-off    +0.154
=============================== ========== ===========

The model arcs below were measured on release 1.1's views (``runs/27``) and
were not measured again. The model figure is the model's clock-to-output arc
of ``sum_valid`` at 20 fF. The netlist figure is OpenSTA on the netlist, SPEF
and functional SDC, and is 0.2 to 0.5 ns higher. Most of that is the SDC's 5%
late derate, which the models do not carry, and the rest its ``buf_2`` driver
on ``clk_smp``. The chip's own derate therefore applies to the model arcs.

========= ================== ==================
corner    model, release     netlist, release
          1.1 (ns)           1.1 (ns)
========= ================== ==================
slow      8.133              8.751
typical   4.503              4.840
fast      2.958              3.176
========= ================== ==================

None of the worst paths of the views passes through an SRAM. The SRAMs have
only a typical view, which the slow and fast corners use with a 10% derate, so
every figure of a path through an SRAM at those corners is an estimate. On
release 1.1's views the closest of them were hold into the position SRAM's
write data at the fast corner (+0.25 ns) and setup from ring SRAM 6's read
data at the slow corner (+4.13 ns), from ``make sram-paths``, which runs
OpenSTA on the base views (netlist, SPEF, functional SDC) at the slow and fast
corners. Release 1.2 ran ``make sram-paths`` and passed, and its record keeps
no figure of it.

Scan and test
-------------

Every flop is scanned, in nine chains split by clock and ordered by placement.
The ``clk_smp`` flops are sorted by height and cut into eight chains of about
613 flops, chain 0 the lowest. Each chain runs east along the lower half of
its band and back west along the upper half. No chain ends on a synchronizer.

The ``scan_in`` and ``scan_out`` pins of each chain sit together on the west
edge, 2.04 um apart, in the order 0, 1, 2, 3, 4, 8, 5, 6, 7 from the south.
Each ``clk_smp`` pair was put at the free stretch of the edge nearest the
middle of the k-th eighth of the core's height, and no pin lies beside a
macro, so the pairs are spaced unevenly. Chains 0 and 1 both have
their pins below y = 284 um, and chains 5 and 6 within 20 um of each other
near y = 1,860 um. Chain 8 runs on ``clk_reg``. Its pins are at y = 1,393 to
1,395 um in the channel between the first two macro levels, beside chain 4's,
and not by the register port, whose pins end at y = 228 um. How far each pair
lies from its chain's first and last flops was not measured.

.. include:: pin_table.rst
   :start-after: .. scan-start
   :end-before: .. scan-end

* In functional mode the chip must hold ``scan_en`` and ``test_mode`` low.
* In shift mode both are high and both clocks run at 20 MHz. ``test_mode``
  bypasses the reset synchronizers, opens every clock gate and holds every
  macro's chip selects off.
* ``scan_out`` follows the last flop of its chain in both modes.

Building and checking the views
-------------------------------

::

    make views             # base revision, after make gds
    make views78           # 78 MHz revision, after make eco78-gds
    make views-check       # read back build/views
    make views78-check     # read back build/views78
    make test-views-check  # each read-back must reject a broken view
    make sram-paths        # the SRAM paths closest to their limits, on build/views
    make pin-table         # regenerate the tables of this document

``FLOW_OUT``, ``ECO_OUT``, ``VIEW_DIR`` and ``VIEW78_DIR`` point the targets at
other databases and output folders. With ``VIEW_STAGE`` and ``VIEW78_STAGE``
left empty, the views are made from the databases as they stand, without
running the flow first.

The read-back uses the tool that takes each view at the chip level, and fails
on any warning or error:

* OpenSTA links the netlist, reads each corner's SPEF and requires every
  connected driver to be annotated. Open outputs without a load (spare tie
  outputs, clock tree dummy loads, unused SRAM read ports) are counted apart.
  It then reads the SDC, checks the ``clk_smp`` period and reports slack and
  the arrival at ``sum_valid`` (``scan_out[0]`` in shift mode).
* OpenSTA links each timing model as one instance under a wrapper with the
  netlist's ports, and reports the arcs from ``clk_smp`` to ``sum_valid``,
  ``adc_valid`` and ``enc_pos[0]`` and from ``clk_reg`` to ``reg_ack`` and
  ``reg_req``.
* OpenROAD reads the technology LEF, the abstract and the slow model, reports
  the pins by layer and the obstructions, links the wrapper and requires a pin
  for every netlist port.
* KLayout reads the GDS and requires one top cell named as the abstract's
  macro, with the abstract's size as its box.

``make test-views-check`` feeds each read-back one broken copy (a SPEF cut
after half its nets, a timing model cut short, an abstract without the
``sum_valid`` pin, the GDS of an SRAM) and requires each to fail with its own
message.

The tables in this document are generated from the final database by
``flow/pin_table.tcl`` (``make pin-table``), here from the base revision's
database of the run above. The 78 MHz revision has the same outline, pins and
straps.

Open items
----------

These are the rows of the pending list of sign-off (``signoff/pending``).

* ``utilization``: 27.9% of the free area at synthesis against 45% (34.6%
  placed). At the goal, global routing overflowed in three layouts (the
  specification, section Sizes).
* ``etowah_tdi:goals:die_area_um2``: 5,549,307 um2 against 4,930,000 um2.
* ``etowah_tdi_78:goals:die_area_um2``: the 78 MHz revision keeps the base
  floorplan, so it misses the same goal.
