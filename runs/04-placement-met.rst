Placement meets 13.333 ns
=========================

Run on commit f51a5b8, ``make place`` with 8 threads (about 25 minutes, most
of it in ``repair_design``). The sum_valid pipeline now lives in the slip
controller, the controller's gates keep its name, and the second global
placement is timing-driven. Slow corner, ideal clocks, scan flops, clock
gates, 5% OCV, 10% SRAM derate, 0.4 ns uncertainty::

    wns_ns 0.300
    tns_ns 0.000
    hold_wns_ns -2.840
    slip_loop_slack_ns 0.418 short
    pointer_copies_slack_ns 5.111 met
    read_capture_slack_ns 3.961 met

WNS is the repair margin of 0.3 ns, so every endpoint reached it. The slip loop
is 0.09 ns short of the 0.51 ns that the 78 MHz revision needs. Its worst path
now runs through the whole decision and then into the write enables of the
128 lookahead-table flops::

    u_slip.step_e1[1]$_DFF_P_/Q                               0.66
    ... decision: margin, due, fill start (u_slip.g134 .. g416) 8.77
    ... table write select, two buffers of wire              11.59
    u_slip.table_byte[47]$_DFFE_PN0P_/D                      11.80   0.418 slack

The fill start gated every table write so that a stream result returning at
the very edge of a fill start was dropped. That result is harmless: the write
side reloads every slot during the first 16 sets of a fill, and until then
only due(R+1) can act, which restarts the fill (SHORT). Commit 36408e6 writes
it and takes the decision out of the table's write path. The DR14 fault still
fails the bench.

Fill by area from ``make check-floorplan`` on this database:

================= ======
region            fill
================= ======
total             35.2%
west arm          50.2%
north arm         22.0%
inside corner     53.7%
================= ======

The density map (``runs/layout.png``) shows why: the lanes of rows 4 to 7 stay
inside their regions but gather on the region edge nearest their raw samples,
in the gap between the west and centre columns above the inside corner, and
the north channels stay nearly empty. Hold before the clock tree is not judged.

Run after the fix
-----------------

Run on commit 36408e6 with the flow constraints of commit 2383215 (test_mode
held at 0 in the flow, see record 05), ``make place`` with 8 threads, 12
minutes::

    wns_ns 0.309
    tns_ns 0.000
    hold_wns_ns -2.835
    slip_loop_slack_ns 1.411 met
    pointer_copies_slack_ns 9.467 met
    read_capture_slack_ns 3.215 met

All three groups now keep more than 0.51 ns. Fill by area: total 35.0%, west
arm 50.2%, north arm 21.8%, inside corner 53.4%. Placed cells 49,669 without
taps, 419,084 um2.
