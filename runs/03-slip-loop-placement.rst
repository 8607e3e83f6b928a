The slip loop at placement
==========================

Two runs of ``make place`` after the ring fix (commits 0d2e2a8 and the
synthesis change after it), 8 threads, same outline. Slow corner, ideal
clocks, from ``build/flow/place/timing.rpt``:

========================================== ======= ======= ========= ========= =======
run                                        WNS     TNS     slip loop pointers  capture
========================================== ======= ======= ========= ========= =======
first placement (record 02)                -0.933  -7.778  -0.389    8.456     3.913
per-bank flags, slip region on registers   -1.957  -2.113  -1.957    8.449     4.166
slip cells named, region on all its cells  -1.668  -15.314 -1.668    7.410     3.988
========================================== ======= ======= ========= ========= =======

The per-bank flags removed the 12 ns read-flag path. The slip loop became the
worst path in both later runs, always with the same shape: about 9 ns of
logic inside the controller, then 4.6 to 6 ns of buffered wire to
``u_slip.dec_sum_valid``::

    u_slip.g2970/Y (sky130_fd_sc_hd__nor4_4)                  9.33
    wire506 ... wire487 (19 x buf_6 / buf_8)                  13.93
    u_slip.dec_sum_valid$_DFF_PN0_/D                          -1.67 slack

The first region held only the controller's registers, because synthesis
had renamed every gate ``g%`` and the gates no longer matched ``u_slip.*``.
Once the gates kept the controller's name the whole loop joined the region,
but the register still sat at the edge of the region nearest the ring's
sum_valid pipeline, which it fed directly.

Fix for the next run: the pipeline of sum_valid from E3 to E5 moves into the
slip controller, so the register that the loop ends on only feeds its own
successor, and the long wire falls in the E5 to E6 cycle. The second global
placement is made timing-driven for the same reason.
