Release run of commit de506a6
=============================

``make signoff`` on a clean clone of commit de506a6, with ``build/`` empty
and 8 threads. The commit builds the signed-off 2589.44 um floorplan, with
the routing stage and the ECO changed for the timing agreement of
``runs/18-timing-agreement.rst``. The outline goal had joined the locked
limits since the last release run, and is open.

Stages
------

============ ======= ==============================================================
stage        time, s result
============ ======= ==============================================================
synthesis    42      43,922 cells
placement    721
clock tree   116
global route 1,118   overflow 0
route        2,035   three repair rounds, 14 repeaters and 30 hold buffers (44
                     instances); round 3: setup 0.559 ns, hold 0.028 ns, no pin
                     over 0.75 ns, on the stage's own extraction
ECO 78 MHz   83      round 0: setup +0.337 ns, hold +0.028 ns at 12.82 ns, nothing
                     to repair, base written unchanged
============ ======= ==============================================================

The routing stage's first round read hold +0.023 ns and 17 slew pins, where
the release run of commit 4c9e763 read +0.025 ns. Its second round's hold
miss (-0.162 ns, after the clock-trunk repeaters) and the third round's
repair are the same as there.

Sign-off
--------

Base revision::

    SIGNOFF OPEN etowah_tdi (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels

The one open item is the outline goal (die 6,762,080 um2 against
4,930,000), listed in ``signoff/pending``. Every other check passed.

78 MHz revision::

    SIGNOFF OPEN etowah_tdi_78 (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, levels

At 12.82 ns setup is +0.337 ns at the slow corner, +1.340 ns at the typical
and +1.736 ns at the fast corner, and hold +0.028 ns. Power is 114.8 mW and
the IR drop 0.035%. The frozen check stops on "frozen.start is the final
layout itself", as in runs/16, since the ECO changed nothing.

========================= ============= =============
mode and corner           setup, ns     hold, ns
========================= ============= =============
func, ss 100 C 1.60 V     0.559         0.318
func, tt 25 C 1.80 V      1.853         0.086
func, ff -40 C 1.95 V     2.249         0.028
shift, ss                 0.559         0.318
shift, tt                 5.070         0.086
shift, ff                 6.929         0.028
========================= ============= =============

The fast-corner hold is 0.003 ns better than in the release run of commit
4c9e763 (0.025 ns) and every other figure the same.

Power 112.1 mW (68.9 mW in the macros), IR drop 0.034%, cell area
521,020 um2, no DRC or router violation, LVS clean, worst clock pin 119 ps.

Timing agreement
----------------

The ECO's own timing at 12.82 ns read setup +0.337 ns and hold +0.028 ns
from its extraction of the routed base, the figures that sign-off gives the
same layout (below). In the release run of commit 4c9e763 it read +0.106 ns
against sign-off's +0.337 ns.

The whole run took 103 minutes (``make signoff``, exit 0). Our own checks
passed on the final database: ``check-floorplan`` with 0 failures,
``scan-shift`` through the nine chains (613 to 614 flops, 610 in one, and 51
on ``clk_reg``) from four start states, ``scan-inputs`` on both final
databases, and ``xcheck``.
