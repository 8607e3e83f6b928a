Clock tree and the first global route
=====================================

Run on commit ea44c6b (the scan-enable exception), ``make gds`` from the
placement of record 04 (second run), 8 threads.

Clock tree
----------

The tree took 66 s. After it, setup repair started from two endpoints and
hold repair inserted 1,661 buffers, from ``build/flow/cts/timing.rpt``::

    wns_ns -0.063
    tns_ns -0.063
    hold_wns_ns 0.050
    slip_loop_slack_ns 0.392 short
    pointer_copies_slack_ns 7.795 met
    read_capture_slack_ns 5.089 met

``build/flow/cts/clocks.rpt`` at the slow corner::

    clk_reg   latency 1.660 to 2.042 ns   skew 0.382 ns
    clk_smp   latency 3.091 to 7.078 ns   skew 3.987 ns
              min u_ring.gen_bank[0].u_mem.u_macro/clk0
              max u_ring.gen_bank[3].write_pointer_e3[3]$_DFF_P_/CLK

The spread of ``clk_smp`` lies between the macro clock pins, which hang on the
leaf ahead of each bank's pointer-copy gate, and the registers behind the
stage gates. The builder treats the 240 stage gates as macro sinks and gives
each gated net a tree of its own, and the gated branches end about 4 ns later
than the free ones. The slip loop lost 1 ns to it. Not fixed yet.

Global route
------------

The routing stage stopped with GRT-0116. Run again with ``-allow_congestion``
to read the report::

    Layer    Resource  Demand   Usage   Total Overflow
    met1     260164    126667   48.69%  14736
    met2     250423    156510   62.50%  19523
    met3     276609     81722   29.54%   3643
    met4     171015     60493   35.37%   2942
    Total    958211    425392   44.39%  40844

14,343 of the 15,130 congested gcells had no capacity at all: they lie over
the macros, whose obstructions cover met1 to met4, so the wires there had no
room in the channels beside them. On a grid of 233 um the overflow sits in the
west arm (50% fill) and in the band of the lowest macro row, where the notch
strip (82 um) and the first channel (59 um) carry everything that runs east.

Fix for the next run (commit 0000e0a): placement aims at 0.40 density with
routability-driven global placement, so that cells leave the west arm for the
north channels, and the routing stage records overflow and goes on to
detailed routing (20 iterations at most). Wider channels would cost outline
and were left for later; the channels were sized for the facing macro pins
alone, not for the traffic that crosses them.

Trials on the tree settings
---------------------------

Clock-tree trials without the timing repair, on placed databases of commits
f51a5b8 and cd00642, changed one setting at a time: macro clusters of 4
within 1366 um (the builder's own) or 8 within 100 um, register clusters of
10 within 40 um or 20 within 60 um, ``-balance_levels``,
``-distance_between_buffers 100`` and ``-sink_clustering_levels 2``. The
``clk_smp`` spread at the slow corner stayed between 2.9 and 4.6 ns in every
trial, always from the macro clock pins (earliest) to registers behind a stage
gate (latest). The spread is structural: each gated net gets its own tree
behind a gate that the builder counts as a macro sink. The trials' scripts
were scratch copies of ``flow/cts.tcl`` and are not kept.
