First placement of the full design
==================================

Run on commit f28d2e4, ``make place`` with 8 threads (15 minutes), outline
2320.16 x 2320.16 um with a 1323.42 x 813.28 um notch. Timing at the slow
corner with ideal clocks, scan flops, clock gates, 5% OCV, the 10% SRAM
derate and the uncertainties, from ``build/flow/place/timing.rpt``::

    wns_ns -0.933
    tns_ns -7.778
    hold_wns_ns -2.864
    slip_loop_slack_ns -0.389 short
    pointer_copies_slack_ns 8.456 met
    read_capture_slack_ns 3.913 met

Both misses were wires. The worst path started at one flop,
``u_ring.read_e5``, which forced the read sums of all nine banks to zero for a
set without a read. Its net crossed the whole north arm through 35 buffers
(11.9 ns) before 1.4 ns of logic::

    u_ring.read_e5$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)     0.71
    ... 35 x buf_12 / buf_16 ...                              11.94
    u_ring.gen_bank[7].write_data[9]$_DFF_P_/D                13.39   -0.93 slack

The slip loop had 9.0 ns of logic, then 3.6 ns of wire to
``u_slip.dec_sum_valid``, which the placer had pulled toward the ring logic
that it feeds.

Fixes for the next run:

* RTL: each ring bank keeps its own write and read flags and write pointer from
  E3 on and zeroes its own read capture, so no flag drives more than one bank.
* Flow: the slip controller gets an inclusive placement region between the
  position macro and ring macro 0, so its output registers stay beside the
  loop and the long wires fall in the next cycle.

Hold before the clock tree is not meaningful and was not judged here.
