Close stage on the sized outline's first databases
==================================================

The first sign-off of the sized outline (``runs/21``, commit f229970) failed
on four items: setup -0.020 ns on the slip loop, the port skew of the
``sum_valid`` register (0.846 ns), slew (24 pins, worst 1.413 ns) and
capacitance (6 pins) on the read-data nets of ring macro 6, and the recorded
figures. This record is the development of the close stage (``make close``,
between the reroute and finish stages) on that run's databases: the reroute
stage's result on its final ``route.odb`` (51 markers to 0, probe ``rr2`` of
``runs/21``) for the base, and its ``final.odb`` for the 78 MHz ECO. Each try
ran ``eco/rounds.tcl`` by hand with the settings of ``flow/flow.mk`` at 4
threads, from a copy of the scripts, on the run's Liberty and LEF copies.

Causes read first
-----------------

* **Slew on ring macro 6's read data.** ``g2905`` (``nor2_1``) drives 46 fF
  over a 169 um path to ``read_capture[5]``; its own drive, not its input
  slew, set the 1.413 ns: a buffer at the macro pin left it at 1.41 ns. The
  route stage's repeaters do not serve nets shorter than their spacing, and
  its repair resizes only for timing.
* **Capacitance at ring macro 6's ``dout1`` pins.** The first loads stood up
  to 130 um along the channel between ring macros 6 and 7, whose first seven
  rows beside the pins were 93% full (175 cells in 130 x 65 um, 41 of them
  ``buf_16`` repeaters of long nets). A buffer legalized from the pin landed
  130 um away (try A, ``buf_2``).
* **Port skew.** The ``sum_valid`` register's clock net drives it alone from a
  short branch; it arrives 0.846 ns before the mean of the sample clock's
  registers at the slow corner.
* **Setup.** The slip loop ends at ``gap_e1``, clocked 0.94 ns before the
  position register that starts it (7.606 against 6.669 ns at 12.82 ns): the
  tree delays the position registers' branch for the encoder port's budget.
  The paths that ``gap_e1`` launches had 2.43 ns to spare at 12.82 ns.

The stage's own figures equal sign-off's on the base: round 0 read setup
-0.020 ns, hold +0.028 ns, 24 slew pins, 6 capacitance pins and
``sum_valid`` at -0.846 ns, as sign-off did (``eco/timing.tcl`` with
``eco/port_registers.tcl``). The number of port registers that the stage
finds was not compared with sign-off's 341.

Tries
-----

======= ====================================================== ====================================================
try     change                                                  result
======= ====================================================== ====================================================
A       ``buf_2`` at each macro pin over its limit, driver one  buffers legalized 130 um from the pins; stopped by
        size up for slew, delay cell at ``sum_valid``            a name lookup (bus brackets) before routing
A3      room made by sizing the nearest wide repeater down,      round 1: setup +0.311, hold +0.016, capacitance
        buffers legalized first, useful skew at ``gap_e1``       3, slew **58**: a resized cell moved 52 um and its
                                                                 incremental global route went 450 um up the
                                                                 channel (0.43 pF); 44 antenna diodes on 8 nets
A4      every changed net guided by the box of its pins          161 shorts left on three repeater nets whose pins
                                                                 lie on both sides of a macro; stopped
A5      box guides only for a net whose global route reaches     round 1: setup +0.311, hold +0.016, capacitance 0,
        50 um beyond its pins and whose box holds no macro;      port skew -0.395, slew 24; round 2 (13 drivers one
        drivers sized for slew only in a round without new       size up): slew 13; round 3: slew 2 (``g1272``, a
        macro buffers                                            net that round 3 routed again, 1.12 ns)
A6      drivers sized to slew / 0.6 of their drive in one step   from A5's round 1: slew 24 to 8 pins in one round,
                                                                 then 8 again: a register sized up moved 71 um and
                                                                 broke the limit on three of its nets (``g1272``,
                                                                 1.10 ns)
A7      unchanged cells within 10 um and two rows of a grown     from A6's round 1: slew 8 to **0** in one round
        or new cell stay movable in legalization                 (4 sized up, 24 neighbours moved, largest move
                                                                 38.5 um in a trial of the repair alone); setup
                                                                 +0.311, hold +0.028, capacitance 0, port skew
                                                                 -0.395 ns: every item of the stage met
======= ====================================================== ====================================================

Three rounds of A5 touched 32 instances: two clock delay cells
(``sum_valid`` and ``gap_e1``), six macro output buffers, six repeaters sized
down for their room, one hold buffer and 17 drivers sized up. Hold stayed at
+0.016 to +0.028 ns. The worst setup after the first round is a register-port
path (``u_reg_file.read_data[9]``, +0.311 ns), which the useful-skew step
leaves alone because its hold slack is 0.361 ns.

Try A8 ran the committed stage of commit 24a7df1 end to end on the same base
(4 threads, up to four rounds):

===== ========= ======== ========= ========= =========== ======= ================================================
round setup, ns hold, ns slew pins cap. pins port skew,  touched done
                                             ns          in all
===== ========= ======== ========= ========= =========== ======= ================================================
0     -0.020    +0.028   24        6         -0.846      0       routed base
1     +0.311    +0.016   24        0         -0.395      14      2 clock delay cells, 6 macro output buffers, 6
                                                                 repeaters sized down for their room
2     +0.311    +0.028   2         0         -0.395      99      13 drivers sized up, 73 neighbours moved, 1 hold
                                                                 buffer
3     +0.311    +0.028   0         0         -0.395      103     2 drivers sized up, 24 neighbours moved
===== ========= ======== ========= ========= =========== ======= ================================================

Its result went through finish-equivalent steps by hand (the GDS from its DEF
with the flow's KLayout step) and sign-off (``signoff run
signoff/etowah_tdi.toml -D flow=... -j 6``, from commit c94c480)::

    SIGNOFF FAIL etowah_tdi (not signed off): 27 passed; failed: macros, electrical, record; open: goals

* macros: the run-time LEF copies were not in that folder (a fault of the
  trial's set-up, not of the layout);
* electrical: ring macro 5's ``dout1[5]`` at 27.58 fF against 27.56 at the
  slow corner, which the stage had counted as met:
  ``sta::max_capacitance_violation_count`` gave 0 on its own extraction,
  where ``report_check_types`` lists the pin at 27.579 fF. Commit 439b279
  counts from the report and holds macro pins 3% under their limit;
  a repair of that round then put a buffer at that pin;
* record: the recorded figures are the 2589.44 um floorplan's;
* goals: the die area.

Slack (setup +0.311 ns, hold +0.028 ns), clocks, slew, DRC, LVS, routing,
antennas, IR and power passed.

The 78 MHz ECO on A5's result (try B2, 12.82 ns): round 0 read setup +0.140
ns and hold +0.028 ns, met, so it touched nothing; two slew pins of that base
remained (A5's ``g1272``).

The 78 MHz ECO on the unchanged first base (try B, sizing only, at 12.82 ns):
-0.533, -0.260, -0.172, -0.172 ns in rounds 0 to 3, 20 instances touched,
then "timing is not met"; the slip loop cannot be closed by sizing on that
base. Its rebuffering stopped on RSZ-0074 on the first try, and again with a
full global route in front, which routes no net that has wires.

Try A9 ran the stage of commit 7731baa (capacitance counted from the report,
macro pins held 3% under their limit) on A8's result: round 0 read one
capacitance pin, round 1 put a ``buf_4`` at ring macro 5's ``dout1[5]`` (one
repeater sized down for its room) and met every item of the stage. Its result
went through the same hand set-up, this time with the run-time LEF and
Liberty copies in the folder, and sign-off of commit f723cda (``signoff run
signoff/etowah_tdi.toml -D flow=... -j 6``)::

    SIGNOFF FAIL etowah_tdi (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels

=================================== ===========================================================
item                                figure
=================================== ===========================================================
setup, func and shift, ss           +0.311 ns (``hold_address[1]`` to ``u_reg_file.read_data[9]``)
setup, func, tt / ff                +4.854 / +5.246 ns
hold, ss / tt / ff                  +0.249 / +0.063 / +0.028 ns
port skew, ``clk_smp``, ss          0.395 ns (0 of 341 port registers over 0.5)
clock pin slew, tt                  96 ps (at most 150)
slew, ss                            0 pins over; worst 0.544 ns (ring macro 0 ``addr0[3]``)
capacitance, ss                     0 pins over; worst 26.7 fF against 27.56 (ring macro 6 ``dout1[10]``)
IR drop                             0.035% on each rail
power                               113.8 mW (typical corner, workload run)
DRC, LVS, routing, antennas         pass; 0 opens, 0 shorts, 0 antenna nets
record                              fails: cell area 537,330 um2, core and die area, wire length
                                    2.858 mm and excepted endpoints (3,591) differ from the
                                    2589.44 um floorplan's recorded figures
goals                               die 5,549,307 um2 against 4,930,000
=================================== ===========================================================

This database was made by hand from the stage's scripts at 4 threads and is
not the release: the flow's own run of the close stage is in ``runs/23``.

The frozen check, tried again
-----------------------------

``signoff run signoff/etowah_tdi_78.toml --only frozen`` on B2's result, with
A5's result as the frozen start (a clone of commit 7731baa, ``build/eco78``
linked to B2's folder, ``-D flow=`` a folder holding A5's ``final.odb``)::

    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself

The ECO had changed no cell, so the command again compared a layout with
itself; the ``tool:`` row stays, with this try named in it.
