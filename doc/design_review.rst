Design review
=============

The plan was reviewed twice before the RTL was written, by working concrete
cases through it. Each finding below gives the failing case, its severity,
the fix that the specification now carries (or the reason for none), and the
test or run that covers it. Where a fix never took effect, that column says
so and the finding is open. Bench runs are named by their plusargs. A fault
is a patch under ``tests/faults/`` that undoes the fix; sign-off's faults check
plants it and expects the bench to fail, and each one did fail the bench when
applied by hand (commit 36408e6, and the DR15 patch again at commit b49284e).
The results of each run are in ``runs/``.

First review
------------

===== ======== ================================================ ================================================ ==================================
id    severity failing case                                     fix                                              covered by
===== ======== ================================================ ================================================ ==================================
DR1   high     After an enable, R stood on the first written    R starts one entry behind the first written      bench ``test=review`` (fill after
               entry, which sets 0 to 2 read before its write;  entry, with the first set's position and sums    an enable), ``test=slip``
               about 33 sets were flagged valid one window      read as zero
               early with a row missing
DR2   high     At pitch 640 and step 20 the write side kept     The write side loads only the first 16 entries   bench ``test=review``
               loading the 16-entry table during the fill, so   of a fill; the SHORT check covers an entry that
               differences wrapped and the travel stayed 64     falls due before they are in
               counts off
DR3   high     Clock gates on ``adc_valid`` froze the pipeline  A valid bit per set through E0 to E7 in ungated  bench ``test=slip`` (gaps),
               in gaps; a set followed by five invalid cycles   flops; each stage's gate opens on its own set's  ``test=workload`` (latency)
               left after 11 cycles                             valid bit
DR4   high     At step 63 with one invalid cycle, a signed      Byte differences are unsigned; a step over 127   bench ``test=range``,
               8-bit difference read 189 as -67 and the travel  counts sets GAP and restarts the fill            ``test=slip``
               stayed 256 counts off
DR5   high     A slow stage grew the window past 496 entries;   LONG check at 504 entries: flag, ``sum_valid``   bench ``test=range``
               W overwrote R and the travel was 3072 counts     low, restart
               high with ``sum_valid`` asserted
DR6   high     With all lanes in the west arm, that arm was     Lanes of rows 4 to 7 sit beside their stage      open: no region was honoured
               filled to 66% and the north arm to 13%           channels in the north arm                        (F11), and in ``runs/20``'s probe
                                                                                                                 r2 the lanes of rows 4, 5 and 7
                                                                                                                 sat in the west arm. With bound
                                                                                                                 regions (``runs/30``, T2) the fix
                                                                                                                 took effect (west arm 51.7%,
                                                                                                                 north arm 45.1% of their rows),
                                                                                                                 but that layout overflowed global
                                                                                                                 routing by 113,423, so release
                                                                                                                 1.1 keeps its free placement. The
                                                                                                                 floorplan check in CI measures
                                                                                                                 the fill per arm and at the
                                                                                                                 inside corner (``runs/21``: west
                                                                                                                 arm 49.2%, north arm 23.1%)
DR7   medium   The sticky status bit sat behind the status      Status flags are held in ungated flops           bench ``test=range`` (flags read
               register's gate, which opened only on a write                                                     back)
DR8   medium   ``rst_smp_n`` during a read with ``reg_ack``     The front end owns ``reg_ack`` and ``reg_rdata``  bench ``test=reset_smp``
               high changed ``reg_rdata`` under ``reg_ack``     and holds them until ``reg_req`` falls; the
                                                                sample-side hold has no reset
DR9   medium   ``rst_reg_n`` just after the sample side took a  Held address and data have no reset              bench ``test=reset_reg``
               write cleared the held address and data, so a
               partly cleared address could be written
DR10  medium   The macros draw about 42 mW with the stated      Grid sized for 78 MHz power, drop at or below    sign-off ``ir`` at 75 MHz and in
               power added, not 28.5 mW, and the grid is        2.9% at 75 MHz                                   the 78 MHz configuration
               frozen for 78 MHz
DR11  medium   Placed WNS of -0.67 ns is -1.18 ns at 12.82 ns;  The slip loop, pointer copies and read capture   placement report of the three
               a resize-only ECO cannot close a slip loop that  keep 0.51 ns of placed slack at 13.333 ns        path groups (``runs/``)
               far out
DR12  medium   In shift mode with ``scan_en`` free, the         Shift mode holds ``scan_en`` and ``test_mode``    sign-off ``timing`` in ``shift``
               register port's 40 ns delays met neither hold    at 1, so the port's delays apply only in func
               nor setup in a 50 ns cycle
DR13  low      The offset applied at E1 and the gain at E2, so  A write applies to whole sets: the gain is        bench ``test=whole_sets``
               a gain write reached one set earlier than an     loaded one cycle after the offset
               offset write
===== ======== ================================================ ================================================ ==================================

Second review
-------------

===== ======== ================================================ ================================================ ==================================
id    severity failing case                                     fix                                              covered by
===== ======== ================================================ ================================================ ==================================
DR14  high     Pitch 590, step 10, a 200-count jump restarts    Stream results are used only from reads issued   bench ``test=review``, fault ``dr14``
               the fill at F; the read issued for F-1 returns   in the current fill at ``R >= F``; a fill start
               bytes of F-48 and F-47, which land in the slots  discards every read in flight
               of F and F+1, and the travel stays 256 counts
               off
DR15  high     Pitch 2000, step 20, ``adc_valid`` low for three RATE check: entry ``r+3`` due with a step        bench ``test=review``, fault ``dr15``,
               cycles: four entries fall due, R moves two, and  longer than entries ``r`` to ``r+3`` span by     ``test=range``, ``test=slip``
               two misaligned sums go out marked valid          more than a count sets the flag, drops
                                                                ``sum_valid`` and restarts the fill (since
                                                                DR19 also a backlog that lasts three sets)
DR16  medium   The macro power total omitted the specified      Macro power taken as about 69 mW at 75 MHz in    sign-off ``ir`` (same as DR10)
               3 mW per macro, so the grid would be undersized  the grid's sizing
DR17  medium   A pitch write while enabled gave sums of mixed   A pitch write while enabled starts a fill; no    bench ``test=whole_sets``, ``test=review``, fault ``dr17``
               pitch for about 840 sets with no flag            valid sum mixes two pitches
DR18  medium   Pitch 4960, step 10 (window of exactly 496): the The restart limit is 504 entries, eight past     bench ``test=review``, fault ``dr18``
               fill restarted forever and no sum was output     the 496-entry operating limit
===== ======== ================================================ ================================================ ==================================

After release 1.2
-----------------

Two faults were found in the RTL of release 1.2 by directed cases, after its
layout was signed off. Both are mended in the RTL (commits 4781953 and
b49284e). No layout of the mended RTL has been signed off yet (``runs/34`` to
``runs/39``).

===== ======== ================================================ ================================================ ==================================
id    severity failing case                                     fix                                              covered by
===== ======== ================================================ ================================================ ==================================
DR19  high     Pitch 200, ``enc_pos`` = floor(0.6 n), one cycle R moves two past a third or fourth due entry     bench ``test=single_gap``, model
               of ``adc_valid`` or ``enc_valid`` low at a set   and reads the backlog on the next sets. RATE     check ``check_single_gaps``
               whose double step crosses two counts: four       fires only as DR15 says or when the backlog
               entries fall due, RATE is set and the fill       lasts three sets. The step's lower limit
               restarts (about 2,300 sets of sums lost).        becomes 0.2 counts a set
               Single gaps restarted the fill at 20 to 36% of
               phases at 0.6 to 0.75 counts a set
DR20  high     ``rst_smp_n`` reaches the register file's        The gate's enable is built from flops that the   ``make reset-order``
               acknowledge 2 ns before its request              reset clears (``ready`` beside acknowledge).
               synchronizer during a read: the gate of the      The front end's hold gate had the same pattern
               read-data hold opens, the hold loads PITCH's     and now opens on an ``idle`` flop cleared by
               reset value, and the host reads 0x07D0 for       the reset, so a request is accepted one edge
               0x1234                                           later after a register-domain reset
===== ======== ================================================ ================================================ ==================================

Third review: the 45% outline
-----------------------------

The floorplan written for the outline goal (a 2208.64 um core) was reviewed
before any run, by working the cases below through the plan. The track
figures use 3.26 vertical tracks per um on met2 and met4 (met4's pitch is
0.92 um, not the 0.69 um that the plan first used). Each fix was tried in one
of the outline attempts (``runs/17-outline-attempts.rst``), and global routing
judged it. The fixes that rest on placement regions (F5, F6, F7 and F9) never
took effect, because no region was honoured (F11).

===== ======== ================================================ ================================================ ==================================
id    severity failing case                                     fix                                              covered by
===== ======== ================================================ ================================================ ==================================
F1    high     The ADC bus and every west-arm net pass the      A passage beside the position macro: 130 um in   probe of attempts 1 to 3 and of
               446 um position macro through 79.68 um (the      attempt 2, 273 um in attempt 3, 436 um in the    the sized outlines (overflow
               corridor and 40 um of rows): 180 adjusted        sized outline                                    beside the position macro)
               tracks for at least 268 nets
F2    high     Traffic leaves the inside corner only through    Register-port pins below the position macro; a   probe of attempt 2; crossings by
               the west corridor or east along a 50.87 um       bottom strip of 88 um (attempt 2) and 75 um      level (``flow/crossings.tcl``)
               bottom strip: about 200 adjusted tracks for 321  (sized outline)
               to 384 nets
F3    high     The first macro level is crossed by about 487    None at the goal: three layouts overflowed by    ``runs/17``: crossings 428 to
               nets against 360 tracks (135%)                   141,000 to 172,000. The closing outline widens   484 at the goal; the sized
                                                                the corridors and gaps to 250 to 270 um          outline's probe and global route
F4    medium   The plan counted met4 at 0.69 um, 10% more       Track figures redone at 3.26 tracks per um; the  the plan (Crossings)
               tracks than the kit has                          floorplan script reads the pitches from the
                                                                technology
F5    medium   Rows 4, 5 and 7 sat in strips other than the     Lanes placed by the ring's bit map (attempts 2   open: ``runs/17`` attempts 2 and 3
               banks that hold their sums, so 44 to 81 sum bits and 3, sized outline)                            ran with the regions, but no
               crossed a level                                                                                   region was honoured (F11), so the
                                                                                                                 fix did not take effect; in
                                                                                                                 ``runs/20``'s probe r2 the lanes
                                                                                                                 of rows 4, 5 and 7 sat in the west
                                                                                                                 arm
F6    medium   The top strip held 58.5k um2 of cells in 78.1k   Top strip of 22 rows (attempt 2); row 3's lanes  open: the 22-row top strip was
               um2 of rows (75%)                                moved to the west arm (attempt 3)                built (attempt 2), but no region
                                                                                                                 was honoured (F11), so the lanes
                                                                                                                 did not go where the table put
                                                                                                                 them and the fix did not take
                                                                                                                 effect (``runs/17`` attempts 2 and
                                                                                                                 3, ``runs/20``). The floorplan
                                                                                                                 check measures each arm, not the
                                                                                                                 top strip
F7    medium   The west corner held 95k um2 of cells in 101.5k  Wider west arm and a slip-controller region of   open for the region: the wider
               um2 of rows (94%)                                the west arm only                                west arm took effect, the slip
                                                                                                                 controller's region was never
                                                                                                                 honoured (F11, ``runs/20``). The
                                                                                                                 tree's legalization failed in
                                                                                                                 attempt 1 and at 2300 um and
                                                                                                                 passed in the later sized outlines
                                                                                                                 (``runs/17``); ``runs/21``: west
                                                                                                                 arm 49.2%, inside corner 51.5%
F8    low      Only part of each read address is on the east    Pin split documented; the copy registers are     placement of the pointer copies
               side: 18 nets cross their own macro's level      placed by the placer at the pins                 (``pointer_copies`` slack)
F9    low      The region table left 18.4k um2 of cells in no   Table completed in the plan                      open: no region was honoured
               region                                                                                            (F11), so the table never reached
                                                                                                                 placement; the table left the plan
                                                                                                                 at commit 866a82e
F10   low      The core width was off the site grid, so the     Core width and column positions on the site      floorplan report
               notch and the gaps were computed from            grid
               different widths
F11   high     Found after the review, by two probes that gave  Each region's members join a group of the        ``runs/20``: placement of each
               the same global route with and without a lane    region, and placement blockages are lifted       lane row in probe r2; probes h1
               row's region: no region was ever honoured (no    during global placement, whose region            and g1. ``runs/30``: 97 to 99% of
               ``dbGroup``), so the lanes of rows 4, 5 and 7    utilization counted them unclipped (g1's         each north lane row in its strip
               sat in the west arm, and the fixes of DR6, F5,   divergence). Release 1.1's outline is built      after legalization (T2); that
               F6, F7 and F9 did not take effect                without regions, as it was signed off            layout overflowed by 113,423
F12   high     Found after the review, in the first detailed    Placement blockage 20 um deep in front of the    ``runs/21``: no marker at the
               route of the sized outline: 66 markers at the    west-edge pin group and a free site beside       west-edge pins in the first
               west-edge pins, where the position registers'    each hold delay cell                             detailed route of commit f229970
               hold cells (two or three a bit of ``enc_pos``)   (``flow/outline_2318.tcl``) 
               filled the corner to 83%
F13   high     Found after the review, in the first sign-off of Close stage: a ``buf_4`` at each macro pin over  ``runs/22``: capacitance 6 pins to
               the sized outline: ring macro 6's read data      its limit, in the room of the nearest wide       0 in one round; ``runs/24``: slew
               broke slew (24 pins, 1.413 ns) and capacitance   repeater sized down, legalized first; drivers of 24 pins and capacitance 7 to 0 in
               (6 pins, 40.84 fF against 27.56). The rows       nets over 0.70 ns sized to slew / 0.6 of their   four close rounds, sign-off's
               beside its ``dout1`` pins were 93% full, 41 of   drive (``eco/electrical.tcl``)                   electrical check passed (worst
               them ``buf_16`` repeaters, and the first loads                                                    0.544 ns, 24.24 fF)
               sat up to 130 um along the channel
F14   high     Found after the review: the slip loop ends at    Close stage: a delay cell in front of            ``runs/22``; ``runs/24``: base
               ``gap_e1``, clocked 0.94 ns before the position  ``gap_e1``'s clock pin, 0.6 ns of setup left at  setup -0.020 to +0.311 ns (a
               register that starts it, whose branch the tree   13.333 ns for the 78 MHz revision, whose tree is register-port path then the
               delays for the encoder port's budget: setup      frozen                                           worst), 78 MHz round 0 +0.143 ns,
               -0.020 ns at 13.333 ns and -0.533 at 12.82 ns,                                                    met in sign-off at both periods
               which sizing alone took only to -0.172
F15   medium   Found after the review: the ``sum_valid``        Close stage: a delay cell in front of each port  ``runs/22``; ``runs/24``: -0.846
               register hangs alone on a short branch and       register more than 0.4 ns early at the slow      to -0.395 ns, sign-off's clocks
               arrived 0.846 ns before the mean at the slow     corner                                           check passed
               corner (at most 0.5)
F16   high     Found after the review, in round 4 of the close  Registers and every cell on a clock net stay     ``runs/24``: every close-stage
               stage of the clean-checkout run: the             locked in the window; the stage keeps its best   item met in round 4, clock pin
               legalization window let six read_capture         round, up to six rounds (``eco/repair.tcl``,     slew 96 ps at sign-off; trial B
               registers of ring bank 6 shift, their clock leaf ``eco/rounds.tcl``)                              there shows a freed neighbour
               net was routed again, and six clock pins broke                                                    still moved 124 um (a listed
               slew at 1.07 ns; 18 slew pins in all                                                              weakness)
F17   medium   Found after the review: at 12.82 ns the routed   The ECO aims at 0.3 ns, the margin of placement, ``runs/25``: round 1 +0.143 to
               base met setup (+0.143 ns), so the ECO wrote it  the tree and global routing; its rounds end when +0.265 ns, 17 instances; frozen
               unchanged and sign-off's frozen check had        a repair changes no cell (``flow/flow.mk``,      passed 7 of 7 items
               nothing to judge. The revision kept half the     ``eco/rounds.tcl``)
               setup margin of the base flow
F18   high     Found after the review, in the empty-build run:  The 78 MHz rounds repair and rank slew and       ``runs/26``: sign-off of the 78
               the 78 MHz ECO moved u_slip.g3134 in             capacitance as the close stage does, with no     MHz revision failed on electrical.
               legalization, its output broke the slew limit    clock delay cells (``ECO_ELECTRICAL=1``,         ``runs/27``: on the same base,
               (0.869 ns, two pins), and the ECO, which neither ``ECO_CLOCK_CELLS=0``, commit 980f522)           round 2 sized u_slip.g3134 up and
               repairs nor ranks slew, kept that round                                                           was kept; electrical 19 of 19,
                                                                                                                 SIGNOFF OPEN on goals only
===== ======== ================================================ ================================================ ==================================

Fourth review: the data-flow placement
--------------------------------------

The data-flow placement written for the outline goal (specification, Floorplan,
Data-flow placement at the outline goal, commit 1a2aa54) was reviewed before
its runs by working concrete cases through the plan alone: tracks against
crossings at each macro level, each region's fill, the slip loop and the
pointer copies at the new distances, the read capture, and the ADC bus beside
the notch. The trials are in ``runs/30-data-flow-placement.rst``.

===== ======== ================================================ ================================================ ==================================
id    severity failing case                                     fix                                              covered by
===== ======== ================================================ ================================================ ==================================
P1    high     The lane regions covered the west arm and every  Regions leave three rows along each macro edge,  ``runs/30``: the first goal run
               strip, and the placers keep every cell without a 30 um along the south edge and 60 um along the   stopped on GPL-0301 (108.6%); with
               region out of a region: the ring's stage logic,  west corridor; the groups bind global placement  the bands, 97 to 99% of each north
               capture and write registers, pointer copies,     only (``flow/regions_compact.tcl``,              lane row lay in its strip after
               input registers, register port and every later   ``flow/place.tcl``)                              legalization (T2); at the goal the
               buffer (72k um2 at synthesis) had 66k um2 of                                                      cells without a region did not
               rows left at the goal box                                                                         spread and global placement did
                                                                                                                 not converge (T1). Open at the
                                                                                                                 goal
P2    high     At the goal box at least 287 nets leave the west The west gap takes all but 55 um of the width    ``runs/30``: at 2290 um, 171 nets
               arm northward, against 191 tracks of the west    between the columns; the box grows to 2290 um    crossed the first level, yet
               corridor and west gap above it; the rest must    for a 137 um west gap (385 tracks with the       global routing overflowed by
               run east along the bottom strip to the east gap  corridor). The goal box cannot route with this   113,423 (T2). Open
                                                                structure
P3    high     The 53 um bottom strip of the goal box holds row Bottom strip of 26 rows (85.7 um) in the 2290 um ``runs/30``: the bottom strip
               5's lanes and has about 100 horizontal tracks    box                                              still overflowed horizontally in
               for the 89 to 254 nets that turn east in it                                                       T2. Open
P4    high     The passage beside the position macro carries    Passage of 380 um in the 2290 um box             ``runs/30``: overflow beside the
               330 to 400 nets through 789 tracks at the goal,                                                   position macro and in the west
               71% of the tracks of the 466 um passage that                                                      corridor in T2 and T3. Open
               overflowed
P5    medium   Strip fill counted whole boxes, not rows, and no Region fill from the rows, after global          ``runs/30``: T2's strips held 42.8
               share for taps, pointer copies and the delay     placement and after legalization                 to 54.1% of their rows after
               line of macro 0 (about 84% in the goal box's     (``flow/region_fill.tcl``)                       legalization
               bottom strip)
P6    medium   The west arm's cells without a region (input     Bands outside the west arm's region for them     ``runs/30``: T2's west arm held
               registers, register file decode and read         (P1)                                             51.7% of its rows, its region
               multiplexer, register port, position registers                                                    59.2%
               with their hold cells) add 25 to 35k um2 at
               synthesis: 78 to 82% at the goal
P7    medium   A flat register read-back multiplexer would      None in the RTL; the synthesized multiplexer     ``runs/30``: 171, 160 and 70 nets
               bring 288 read bits across the first level       tree is placed freely, and the crossings are     across the three levels in T2; the
                                                                counted on the placed database                   read-back bits were not counted
                                                                                                                 apart. Open
P8    medium   The slip controller shares an 825 x 704 um       A region of its own above the position macro,    ``runs/30``: in T2, 641 of its
               region with four lane rows and may be pulled     which stands 90 um below the notch line          3,611 cells lay in the bottom
               north by the pointer fan-out                     (``flow/trials/plan_2290_slip.tcl``)             strip and the loop missed by 1.966
                                                                                                                 ns after placement; T4 tries the
                                                                                                                 fix
P9    medium   Lane cells compete for the rows beside the       Three rows along every macro edge stay outside   ``runs/30``: read capture +3.112
               macros' read edges, where the read capture has   the lane regions (P1)                            ns after placement in T2 (release
               1.1 to 2.2 ns after its margin                                                                    1.1: +4.085); not judged after
                                                                                                                 routing
P10   low      The input registers of rows 4 to 7 belong to no  None                                             ``runs/30``: all 257 input
               group and may drift north, where their clock                                                      registers lay in the west arm in
               arrives later                                                                                     T2
P11   low      Row 5 is not level-free: about 20 to 30 sum bits None                                             Not counted apart. Open
               of its stage go into ring macro 7 across the
               first level on the east side
===== ======== ================================================ ================================================ ==================================
