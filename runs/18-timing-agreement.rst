Timing agreement between the flow and sign-off
==============================================

The routing stage and the 78 MHz ECO time the routed layout themselves and
decide on those figures. On the release database of commit 0664fe5 the ECO
read +0.106 ns of setup at 12.82 ns where sign-off read +0.337 ns, and
earlier bases were off by up to 0.23 ns in either direction. We traced the
gap on that one database (``final.odb`` of the release run, 2,589 um
outline) and changed the flow so that both decide on sign-off's figures.

Method
------

Each factor was changed alone, going from the ECO's way of timing to
sign-off's, in OpenROAD sessions of our own (one thread each, build folder
``/var/cache/etowah_agree``). Every run wrote the worst slack of each
endpoint, 11,950 setup-type and 11,150 hold-type endpoints a corner, and we
compared the runs endpoint by endpoint. A session that reads the layout as
sign-off does (one corner's Liberty, sign-off's SPEF read before and after
``func.sdc`` and ``func_scan.sdc``, clocks propagated, on-chip variation)
gave sign-off's twelve figures to the last digit at both periods, so the
chain ends on sign-off's own numbers.

Causes
------

Shares are of the worst setup slack at 12.82 ns at the slow corner
(+0.106 ns before, +0.337 ns at sign-off).

===================== ============================== ============================== ======== ====================
factor                ECO and routing stage before   sign-off                       share    largest endpoint
                                                                                             move, slow / fast
===================== ============================== ============================== ======== ====================
reference register    chosen with no parasitics      chosen on the extracted SPEF,  +0.230   0.230 / 0.078 setup,
of the port delays    loaded, both corners at once   one corner a session                    0.208 / 0.071 hold
via resistance        setRC.tcl's, kept in the       the kit's (via3 3.41,          +0.002   0.009 / 0.008
in extraction         database (via3 0.377, via4     via4 0.38 ohm)
                      0.006 ohm)
two corners in one    reference register chosen      one corner a session           -0.001   0.001 / 0.002
session               for both corners
constraint files      flow.sdc, func_scan.sdc,       func.sdc, func_scan.sdc        0        0 (flow_hold.sdc
                      flow_hold.sdc, false path                                              adds 0.150 to
                      from scan_en                                                           scan-input hold)
derates, SRAM views,  the same derates, run-time     the kit's typical SRAM views   0        0
clocks                SRAM copies
===================== ============================== ============================== ======== ====================

The port delays in ``func.sdc`` count from ``at_mean_arrival``, which adds
a ``-reference_pin`` for the register whose clock arrives nearest the mean.
That register is chosen once, when the SDC is read, on whatever parasitics
the session holds. The routing stage and the ECO read their SDC right after
``read_db``, with no SPEF loaded, and the choice fell on
``gen_lane[3].u_lane.corrected[0]``. Once extracted, that register is
clocked 0.230 ns before sign-off's reference at the slow corner and 0.078 ns
before it at the fast corner, so every port path moved by that much: output
setup and input hold read worse, input setup and output hold better. Sign-off
reads::

    reference  clk_smp  u_slip.dec_position_byte[5]$_DFF_P_/CLK  5.533398

At 12.82 ns the worst path is such an output (``u_ring.delay_line[93]`` to
``scan_out[2]``). At 13.333 ns the worst path is internal
(``u_reg_port.hold_address[0]`` to ``u_reg_file.read_data[3]``) and both
sides read +0.559 ns, but the fast corner's worst setup was 0.082 ns low and
every port path was off there too. Which register wins on unloaded wires
depends on the tree, which is why earlier bases were off in either direction
(+0.463 against +0.335 ns on the base of commit 5c25b37).

The platform's ``setRC.tcl`` sets via resistances that end up in the
database (via3 0.377 and via4 0.006 ohm a cut), and the flow's OpenRCX used
them. Sign-off sets the kit's. The two-corner session picks one reference
register for both corners, which costs at most 2 ps. Derates are the same
on both sides, since both read them from ``func.sdc``, and the flow's
run-time SRAM views give the same figures as the kit's typical views. In
functional mode, leaving ``scan_en`` free with a false path from it changes
no endpoint. Neither cause needs a change to the constraints.

Changes
-------

- The routing stage reads its constraints after the first extraction and
  reads the SPEF again after them, as sign-off does.
- The extraction sets the kit's via resistances. Its SPEF at the slow, fast
  and typical corners is now the same as sign-off's, byte for byte, but for
  the date line.
- The ECO runs every step in a session of its own. Each round starts with
  sign-off's timing of the round's layout (extraction at three corners, and
  each mode at each corner in a session, as above), and stops when setup is
  above the margin and hold is met everywhere. A repair session reads the
  saved database, the round's SPEF and then sign-off's functional
  constraints (with the flow's scan-input hold margin), repairs by sizing and
  buffering with the clock tree held, legalizes the changed cells, removes
  the wires of the nets whose pins changed and routes them globally. A route
  session then routes the saved placement in detail, repairs antennas and
  fills.

Agreement
---------

Worst slack in ns, flow against sign-off, on the release database. "Before"
is the ECO's own reading (setup with ``scan_en`` held low); "after" is the
ECO's round 0 with the new scripts. Timed the way the routing stage now
times (its constraints, both corners in one session, SPEF first), this
database reads within 2 ps of sign-off at the slow and fast corners at both
periods.

At 12.82 ns:

===== ====== ============ =========== ========== =========== =========== ==========
mode  corner setup before setup after sign-off   hold before hold after  sign-off
===== ====== ============ =========== ========== =========== =========== ==========
func  slow   0.106        0.337       0.337      0.318       0.318       0.318
func  fast   1.653        1.736       1.736      0.027       0.025       0.025
func  typ    not timed    1.340       1.340      not timed   0.085       0.085
shift slow   not timed    0.559       0.559      not timed   0.318       0.318
shift fast   not timed    6.929       6.929      not timed   0.025       0.025
shift typ    not timed    5.070       5.070      not timed   0.085       0.085
===== ====== ============ =========== ========== =========== =========== ==========

At 13.333 ns (the shift mode does not depend on the sample period):

===== ====== ============ =========== ========== =========== =========== ==========
mode  corner setup before setup after sign-off   hold before hold after  sign-off
===== ====== ============ =========== ========== =========== =========== ==========
func  slow   0.559        0.559       0.559      0.318       0.318       0.318
func  fast   2.166        2.249       2.249      0.027       0.025       0.025
func  typ    not timed    1.853       1.853      not timed   0.085       0.085
===== ====== ============ =========== ========== =========== =========== ==========

The 13.333 ns "after" column is the ECO's timing session run by hand at that
period. The ECO script on the release base at 12.82 ns, run by hand with the
environment that ``make eco78`` sets (4 threads, 3 minutes), found nothing to
repair::

    round setup_wns_ns setup_tns_ns hold_wns_ns touched_round touched_total action
    0 0.337 0.000 0.025 0 0 routed base, unchanged

The routing stage with the change, run by hand from the release run's
global-route database (13.333 ns, 4 threads, about 55 minutes), took the
same three repair rounds as the release run::

    route: round 1 on extracted parasitics: setup 0.559 ns, hold 0.023 ns, 17 pins over 0.75 ns
    route: round 2 on extracted parasitics: setup 0.559 ns, hold -0.162 ns, 1 pins over 0.75 ns
    route: round 3 on extracted parasitics: setup 0.559 ns, hold 0.028 ns, 0 pins over 0.75 ns

The ECO's timing sessions on its ``route.odb`` read setup +0.5587 ns (slow)
and hold +0.0284 ns (fast), against the stage's own +0.559 and +0.028 ns.

The ECO at a tighter period
---------------------------

Since the release base meets 12.82 ns with room to spare, we ran the script
once at 12.40 ns on the same base, in our own folder, to exercise the repair
and the routing (4 threads, 21 minutes). The committed period stays
12.82 ns. ``rounds.rpt``::

    round setup_wns_ns setup_tns_ns hold_wns_ns touched_round touched_total action
    0 -0.083 -0.083 0.025 0 0 routed base, unchanged
    1 0.120 0.000 0.026 7 7 3 resized, 0 buffers added, 0 moved, 4 antenna diodes; 8 nets routed again; nets near 1 pins cleared for DRT-1231 (1 failed routes)

The repair upsized the flop and the first buffer of the ``scan_out[2]`` path
(``u_ring.delay_line[93]`` sdfxtp_1 to sdfxtp_2, ``_37855_`` clkbuf_8 to
buf_12) and an inverter ahead of ``u_slip.window_triple[7]`` (inv_1 to
inv_2). The repair's own estimate (+0.120 ns) matched sign-off's timing of the
routed result. The limit is 2,871 instances (5% of the
57,434 cells without taps and fill).

The first detailed route of the round stopped on::

    [ERROR DRT-1231] Pin u_slip.table_byte\[119\]$_DFFE_PN0P_/RESET_B does not have access point

the same pin as in the slew trials of the base of commit 5c25b37, on a net
that the repair did not touch. The pin is a met1 shape of an sdfrtp_4 from
x = 334.425 to 338.155 um, and all three of its access points lie west of
338.1 um, a multiple of 48.3 um (seven 6.9 um routing cells), where the
first pass's routing boxes meet. Its net (``net13206``) keeps its wires from
the saved database, so the box east of that line takes the pin with the
net's wires and finds no access point inside it. The routing stage's first
pass meets every net unrouted, which would explain why the stage itself has
not stopped there. This is our reading of the router's
source and of the geometry. We did not move the pin to prove it. The route
session therefore removes the wires of the pin's net and of the signal nets
on the cells within 5 um of it (25 nets here), routes again from the placed
database, and clears the same pins from the start in later rounds. The
second attempt routed with no violation, and one antenna round added four
diodes, which count as touched.

Not checked
-----------

- Sign-off itself was not run on the 12.40 ns trial, whose period is not the
  revision's. Its figures come from the ECO's timing sessions, which
  reproduced sign-off exactly on the base.
- ``make eco78`` and ``make route`` were not run through make: their stamps
  live in the release folder, which is read-only to us. The scripts ran by
  hand with the same environment. The ECO was seen to stop on a bad input
  (a sample period of ``abc``: "sign-off timing of ... failed").
- The routing stage's typical corner and shift mode were not timed, and
  sign-off was not run on its new database.
- The repair sessions load the slow and fast corners only. The typical
  corner is judged by the timing sessions, and repaired only through the
  flow's scan-input hold margin.
- The routing stage chooses its reference register once, on the first
  extraction. Clock repeaters of its later rounds move clock arrivals, and
  the register is not chosen again in that session.
- No GDS, DRC deck or LVS run was made on the trial's layout. The router
  reported no violation and check_antennas none.
