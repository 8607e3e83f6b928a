Etowah-TDI interface
====================

This is what the chip sees of ``etowah_tdi``: its ports, the register map, the
register port's handshake, the resets, and the outcome wherever two requests
meet on one register or resource. The function behind the ports is in the
specification (``doc/plan.rst``).

Ports
-----

Widths are given for ``COLUMNS`` = 4. Every port belongs to one interface, and
its prefix names the interface.

================== ===== ======= ========== =====================================================================
port               dir   width   clock      meaning
================== ===== ======= ========== =====================================================================
``clk_smp``        in    1                  sample clock, 75.0 MHz, free-running
``rst_smp_n``      in    1       async      sample-domain reset, active low
``clk_reg``        in    1                  register clock, 10 MHz, free-running, asynchronous to ``clk_smp``
``rst_reg_n``      in    1       async      register-domain reset, active low
``adc_data``       in    256     clk_smp    32 samples, row-major (below)
``adc_valid``      in    1       clk_smp    a sample set is present
``enc_pos``        in    32      clk_smp    stage position, counts
``enc_valid``      in    1       clk_smp    ``enc_pos`` is new
``sum_data``       out   44      clk_smp    four 11-bit column sums
``sum_valid``      out   1       clk_smp    ``sum_data`` holds a valid set
``reg_req``        in    1       clk_reg    request, four-phase
``reg_we``         in    1       clk_reg    1 for a write
``reg_addr``       in    8       clk_reg    register address
``reg_wdata``      in    16      clk_reg    write data
``reg_ack``        out   1       clk_reg    acknowledge, four-phase
``reg_rdata``      out   16      clk_reg    read data, valid while ``reg_ack`` is high
``scan_en``        in    1                  scan shift enable, 0 in functional mode
``test_mode``      in    1                  test mode, 0 in functional mode
``scan_in``        in    9                  scan chain inputs (8 on ``clk_smp``, 1 on ``clk_reg``)
``scan_out``       out   9                  scan chain outputs
================== ===== ======= ========== =====================================================================

Sample ``adc_data[8*(COLUMNS*row+column) +: 8]`` is row ``row`` (0 to 7) and
column ``column``. Row 0 sees a wafer point first. Column sum
``sum_data[11*column +: 11]`` belongs to column ``column``. At ``COLUMNS`` = 3
the ADC bus has 192 bits and the sums 33.

``sum_data`` changes only in a cycle with ``sum_valid`` high and holds its value
otherwise. Both are 0 after the sample-domain reset. The column sums of a set
captured at a rising edge of ``clk_smp`` appear after the sixth rising edge that
follows it.

With ``scan_en`` low the scan inputs reach only the scan data pins of the first
flop of each chain, which that flop ignores, so the functional-mode constraints
declare setup from ``scan_in`` false. Hold from ``scan_in`` is still checked in
that mode, and the shift mode times the scan ports in full against the tester's
10 ns budget. ``scan_out`` follows the last flop of its chain in both modes.

Register map
------------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. A read of an
unmapped address returns 0 and a write to it is ignored. Both complete the
handshake normally. Lane ``l`` is ``COLUMNS*row + column``, and lanes at or past
``8*COLUMNS`` are unmapped.

=========== ========== ======== ======== ===================================================
address     name       reset    access   effect
=========== ========== ======== ======== ===================================================
0x00        ID         0xE714   R        block identity: 0xE7, revision 1, ``COLUMNS``
0x01        CONTROL    0x0000   R/W      bit 0 ENABLE: a rising edge starts a fill
0x02        STATUS     0x0000   R/W1C    sticky range flags: bit 0 GAP, bit 1 SHORT,
                                         bit 2 RATE, bit 3 LONG
0x03        PITCH      0x07D0   R/W      row pitch in counts; a write while enabled
                                         starts a fill
0x20 + l    GAIN[l]    0x1000   R/W      lane gain, unsigned Q4.12
0x40 + l    OFFSET[l]  0x0000   R/W      lane offset, bits 7:0
=========== ========== ======== ======== ===================================================

The ID's low four bits give ``COLUMNS`` (0xE713 at three columns). A STATUS
write clears each flag whose bit is 1 in the write data. The flags are set by
the range checks of the slip controller, described in the specification. A
flag is set at the third rising edge of ``clk_smp`` after the edge that
captures the failing set.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``:

1. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. For a read
   ``reg_rdata`` holds the register's value while ``reg_ack`` is high. For a
   write it holds 0.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again once it
   has seen ``reg_ack`` low.

``reg_rdata`` is loaded when ``reg_ack`` rises and holds its value until the
next acknowledge. With ``clk_smp`` running at 75 MHz, ``reg_ack`` rises at most
eight ``clk_reg`` cycles after ``reg_req``, counted from the rise of ``reg_req``,
or from both domains leaving reset if that is later. It falls at most six
cycles after ``reg_req`` falls. A host must not lower ``reg_req`` before ``reg_ack`` rises.

The sample domain performs each access at one rising edge of ``clk_smp``, the
access edge. A read returns the register's value before that edge. A written
value is used by every sample set captured after that edge and by no set
captured at or before it.

Resets
------

Each domain has its own reset. Both are asserted asynchronously and released
through a two-flop reset synchronizer on their own clock, so a domain leaves
reset at the second rising edge of its clock after its reset pin rises. In test
mode the synchronizers are bypassed. The tester must hold both reset pins high
while it shifts the scan chains.

=============== ===================== ==========================================================
reset           minimum length        clears
=============== ===================== ==========================================================
``rst_smp_n``   32 ``clk_smp``        register file, status, position register, slip
                                      controller, pipeline valid bits, ``sum_data``,
                                      ``sum_valid``, the sample side of the handshake
``rst_reg_n``   4 ``clk_reg`` cycles  the front end's request and acknowledge, ``reg_ack``,
                                      ``reg_rdata``
=============== ===================== ==========================================================

The minimum of ``rst_reg_n`` lets the sample side see the request fall and
lower its acknowledge (three ``clk_smp`` edges) before the front end leaves
reset, given that ``clk_smp`` is at least as fast as ``clk_reg``, which holds in
both modes. The minimum of ``rst_smp_n`` is set by the other clock. An
acknowledge that rose just before the reset can still reach the front end up to
three ``clk_reg`` edges later, and the front end then loads ``reg_rdata`` from
the sample side's read-data hold. The sample side repeats a pending access only
after its reset ends, so the hold must not change before that load. 32 cycles
of ``clk_smp`` are at least four cycles of ``clk_reg`` at the clock ratios of
both modes, including the 78 MHz revision. The memories' contents are not cleared, because every fill starts
with its read pointer on an entry that reads as zero.

The sample-domain reset alone:

* Sample sets and encoder words are ignored while the sample domain is in
  reset. The first set captured is the one at the third rising edge of
  ``clk_smp`` after ``rst_smp_n`` rises. The block is then disabled, so sets
  produce no valid sums until the host enables it.
* A register request waits while the sample domain is in reset and is
  performed after the reset ends. A request that is already acknowledged
  keeps ``reg_ack`` and ``reg_rdata`` unchanged until ``reg_req`` falls.
* An access that was performed before the reset is undone by it, with the rest
  of the register file. The sample side performs an access again after its
  reset whenever ``reg_req`` is still high when the reset ends, whether or not
  ``reg_ack`` has risen. A host that lowers ``reg_req`` within a few cycles of
  ``reg_ack`` therefore finds an acknowledged write undone, and one that was
  not yet acknowledged performed. A host must rewrite the configuration after
  a sample-domain reset.

The register-domain reset alone:

* ``reg_ack`` falls and ``reg_rdata`` is cleared. A request is not accepted
  while the front end is in reset and is accepted at the second rising edge of
  ``clk_reg`` after the front end leaves reset, because the flop that opens the
  hold's gate is cleared by the reset.
* The held address, direction and write data keep their values, so an
  interrupted write lands whole or not at all. The sample side sees the request
  fall and completes the handshake on its side.
* The sample domain keeps running, and so does the data path.

Both resets together leave the block in its reset state. They may be released
in either order.

Where requests meet
-------------------

============================================ ====================================================
case                                         outcome
============================================ ====================================================
register write and ``rst_smp_n``             performed after the reset if the reset came first;
                                             undone by the reset if the access came first (see
                                             above)
STATUS read and a flag set at the access     the read returns the flags before the edge; the new
edge                                         flag is seen by the next read
STATUS write of 1 and a flag set at the      the flag stays set
access edge
GAIN or OFFSET write while running           every set captured after the access edge uses the
                                             new value in both steps; no column sum mixes values
                                             within a set
PITCH write while enabled                    the first set captured after the access edge starts
                                             a fill; ``sum_valid`` stays low until the entries
                                             read are full depth at the new pitch
PITCH write while disabled                   the value is stored; no other effect
ENABLE from 0 to 1                           the first set captured after the access edge starts
                                             a fill
ENABLE from 1 to 0                           sets captured after the access edge are not written
                                             and give no valid sums; sets already captured
                                             complete
ENABLE written 1 while 1                     no effect
``adc_valid`` low                            no set is captured; the pipeline drains; the
                                             position register still follows ``enc_valid``
``enc_valid`` low                            the position register holds; sets take the held
                                             position
range violation (GAP, SHORT, RATE, LONG)     the flag is set, ``sum_valid`` is low for that set,
                                             and a fill starts at that set
two requests on the register port            impossible: the front end takes no new request
                                             until the last one's acknowledge has fallen on both
                                             sides
============================================ ====================================================

Operating range
---------------

The stage must advance by the larger of ``P/496`` and 0.2 to the smaller of 63
and ``P/32`` counts per set, no more than 127 counts between consecutive valid
sets, never backwards, and within the specification's rate limit. The pitch
``P`` lies between 32 and 31248 counts. The four range checks of the
specification flag an event and restart the fill. Operation outside this range
that passes them, such as a step of 64 to 127 counts per set or a pitch outside
32 to 31248, is not flagged.

In steady motion within this range, a single cycle with ``adc_valid`` or
``enc_valid`` low, at most one per window, is legal at any step. It can bring
several entries due at one set (four at 0.6 counts per set), which the block
reads over the next two sets, and every set keeps its valid sum. Two or more such cycles in a row while
the stage moves can set RATE. An ``adc_valid`` gap also shortens the window by
one entry, so at the shortest window of 32 entries it sets SHORT.
