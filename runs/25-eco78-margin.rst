78 MHz ECO at a 0.3 ns setup aim
=================================

Cause
-----

At 12.82 ns the routed base of ``runs/24`` already met setup (+0.143 ns) and
hold (+0.028 ns). The ECO aimed at 0.05 ns, so it stopped in round 0 and wrote
the base unchanged. Sign-off's frozen check then had no change to judge and
stopped with "frozen.start is the final layout itself", which stood as a
``tool:`` row. The 78 MHz revision also kept only half of the 0.3 ns margin
that placement, the tree and global routing repair the base to, while its
slow-corner SRAM timing is a derated typical view.

Changes
-------

- ``ECO_SETUP_MARGIN`` of the 78 MHz revision is 0.30 ns (was 0.05), the
  margin of ``setup_margin`` and ``route_setup_margin`` in
  ``flow/settings.tcl``.
- ``eco/rounds.tcl`` ends the rounds when a repair changes no cell. The first
  run at 0.30 ns reached +0.265 ns in round 1, and its rounds 2 to 4 each
  repaired nothing, routed nothing and timed the same database again (1,649 s
  in all). With the stop the stage took 722 s and wrote the same database,
  byte for byte. In the close stage a round without change never ranked
  above the round before it, so the stop cannot change the close stage's
  result either.

The run
-------

A clean clone of the change, with the ``build/flow`` of ``runs/24``'s clone
linked in (every base stage up to date, the close stage's folder copied), ran
``make eco78-gds`` at 8 threads with an empty ``HOME``. It then ran ``make
scan-inputs`` on the new database and ``signoff run
signoff/etowah_tdi_78.toml -j 8 --record``, and ``make views78
VIEW78_STAGE=`` with ``make views78-check``.

ECO rounds (``build/eco78/rounds.rpt``, 722 s)
----------------------------------------------

===== ========= ========= ======== ======= ======= =================================================
round setup WNS setup TNS hold, ns touched touched done
      ns        ns                 in      in all
                                   round
===== ========= ========= ======== ======= ======= =================================================
0     +0.143    0.000     +0.028   0       0       routed base
1     +0.265    0.000     +0.028   17      17      8 cells resized, 9 moved, 41 nets routed again
===== ========= ========= ======== ======= ======= =================================================

The repair after round 1 changed no cell, so round 1 was kept, 0.035 ns short
of the aim. The twelve endpoints below 0.3 ns are recovery checks of
``u_ring.sum_data`` bits. Their reset leaves ``u_rst_smp.stage_q[1]`` and
passes a chain of about 40 ``buf_12`` and ``buf_16`` repeaters. The repair
only sizes cells here, and it reported that it could not improve them
(RSZ-0062). The touched cells are 0.03% of the 54,561
instances counted (limit 2,728).

Sign-off of the 78 MHz revision
-------------------------------

``signoff run signoff/etowah_tdi_78.toml -j 8 --record``: **SIGNOFF OPEN
etowah_tdi_78: 30 passed; open: goals** (``die_area_um2``, a row of
``signoff/pending``). The frozen check passed::

    PASS  frozen       7 of 7 items passed, 234 s

Its figures are cells_added=0, cells_removed=0, cells_resized=8,
cells_moved=8 and nets_rerouted=57. The ECO itself counted 9 moved cells. A
one-off OpenROAD script compared every instance of the new database with the
base's list: 17 differ. Eight are resized, and one of these
(``load_slew17997``) also moved. Nine only moved, two of them antenna diodes.
Sign-off's 8 moved cells equal the 8 moved cells that are not diodes. That
diodes are left out of its count is our reading, not a documented rule.

========================== =============== ===============
figure                     ``runs/24``     this run
========================== =============== ===============
setup, slow, func          +0.143 ns       +0.265 ns
setup, slow, shift         +0.143 ns       +0.306 ns
setup, typical / fast      +1.407 / +1.785 +1.406 / +1.785
hold, fast / typical       +0.028 / +0.063 +0.028 / +0.063
port skew ``clk_smp``      0.395 ns        0.394 ns
worst slew, capacitance    0.544 ns,       the same
                           24.24 fF
IR drop, power             0.036%,         0.036%,
                           116.5 mW        116.5 mW
cell area                  537,324 um2     537,370 um2
========================== =============== ===============

With ``--record`` the run wrote the 78 MHz rows of ``runs/signoff.csv``. The
``tool:`` row on frozen is taken off the pending list, since the check now
judges a changed database and passes.

Views
-----

``make views78-check`` read every view of the new database back:

- netlist with SPEF, functional SDC: setup +0.284 ns slow (was +0.162),
  +1.393 ns typical (was +1.399), +1.768 ns fast (was +1.789); hold +0.255,
  +0.057 and +0.030 ns, as before;
- timing models: ``sum_valid`` 8.140, 4.506 and 2.960 ns after ``clk_smp``.

Not run here
------------

The base revision was not signed off in this run. Its database is that of
``runs/24``, which the change does not touch.

Also tried
----------

Before the change, ``signoff run signoff/etowah_tdi_78.toml --only frozen``
(signoff 1.6d) ran again on the unchanged 78 MHz database of ``runs/24``. It
stopped as before, with "frozen.start is the final layout itself".

The hand-off views were checked against the trap of several corners in one
session, where a fast view takes the slow corner's clock-to-output.
``flow/views.tcl`` already writes each corner's SPEF and timing model in an
OpenROAD session of its own (``make views`` runs one session a corner), and
the three models give ``sum_valid`` 8.140, 4.506 and 2.960 ns, so the fast
view does not carry slow delays.
