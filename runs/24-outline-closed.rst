Sized outline closed: the close stage to sign-off in the clean-checkout run
===========================================================================

The run
-------

The clone of ``runs/23`` (a clean clone of commit 3a16e1d, its ``build/`` a
new folder under ``/var/cache``, 8 threads) took commit 7745a30, which changes
only the close stage's scripts and round count. Its stage stamps hash the
content of every input, so ``make gds`` found synthesis through the reroute
stage up to date and ran the close stage again from the reroute stage's
database (the close folder of commit 3a16e1d was moved aside first). Commit
955f172 (the floorplan check only) was then pulled and ``make signoff`` ran:
the own checks, the base sign-off, the 78 MHz ECO with its GDS and scan proof,
and the 78 MHz sign-off. The stages up to the reroute stage were therefore made
from the inputs of commits 3a16e1d and 80099b2, which equal those of this
commit, and not in an empty ``build/``.

Changes to the close stage (commit 7745a30)
-------------------------------------------

- Registers and every cell with a pin on a clock net stay locked inside the
  legalization windows. In round 4 of ``runs/23`` six ``read_capture``
  registers of ring bank 6 shifted and their clock leaf net was routed again.
- The stage keeps its best round, not its last: rounds rank by met, then by
  the slew, capacitance and port-skew misses, then by setup slack. The
  stage's ``rounds.rpt`` names the round it kept.
- Up to six rounds (was four).

Close-stage rounds (``build/flow/close/rounds.rpt``, 1,821 s)
--------------------------------------------------------------

===== ========= ======== ========= ========= =========== ======= ================================================
round setup, ns hold, ns slew pins cap. pins port skew,  touched done
                                             ns          in all
===== ========= ======== ========= ========= =========== ======= ================================================
0     -0.020    +0.028   24        7         -0.846      0       routed base
1     +0.311    +0.015   24        0         -0.395      16      2 clock delay cells, 7 macro output buffers, 7
                                                                 repeaters sized down for their room
2     +0.311    +0.028   4         1         -0.395      100     13 drivers sized up, 72 neighbours moved, 1 hold
                                                                 buffer
3     +0.311    +0.028   4         0         -0.395      102     1 macro output buffer, 1 repeater sized down
4     +0.311    +0.028   0         0         -0.395      108     2 drivers sized up, 20 neighbours moved; every
                                                                 item met, round 4 kept
===== ========= ======== ========= ========= =========== ======= ================================================

Rounds 0, 1 and 3 equal those of ``runs/23``. Round 2 moved 72 neighbours
in place of 73, since the registers stayed put.

Trials on round 3 of ``runs/23`` (4 threads, not adopted)
----------------------------------------------------------

Both started from the database of ``runs/23``'s round 3 (4 slew pins:
``g2903`` driving ``read_capture[6]/D`` over 169 um at 0.85 ns, ``g1249`` at
0.79 ns), while the run above was going:

- **B**, the locked registers alone: the four drivers were sized up and 28
  neighbours moved; the four pins were met, but 7 new ones broke the limit
  (worst 1.00 ns): the legalizer carried ``g3200`` (``nor2_2``), a freed
  neighbour, 124 um east, and its two nets grew from 98 and 87 um to 198 and
  214 um of pin box.
- **C**, B with a limit on a neighbour's move (20 um; a neighbour that moved
  further was locked where it stood and the legalizer run again): in each of
  four passes another neighbour moved over 20 um, and the round moved 48 cells.
  It was stopped before routing and not adopted.

The run above met every item in round 4 without that limit, so the legalizer's
long moves stay a weakness of the stage, seen in trial B, which the next
change to the stage must watch.

Own checks
----------

In ``make signoff`` (commit 955f172): ``check-floorplan`` 0 failures, with the
west and east columns 24.38 um from the core edge, as the floorplan derived
them; ``scan-shift`` traced 9 chains over 4,954 scan flops; ``scan-inputs``
passed on both final databases; ``xcheck`` passed.

Sign-off
--------

Base, ``signoff run signoff/etowah_tdi.toml -j 8`` in ``make signoff``:
**SIGNOFF FAIL etowah_tdi: 29 passed; failed: record; open: goals**. Every
check but these passed:

- setup +0.311 ns (slow corner, functional and shift), hold +0.028 ns (fast);
- port skew 0.395 ns for ``clk_smp`` (limit 0.5), worst clock pin slew 96 ps at
  the typical corner (limit 150);
- worst slew 0.544 ns (an SRAM address pin; limit 0.75), worst capacitance
  24.24 fF on a macro output (limit 27.56);
- IR drop 0.035%, power 113.8 mW (an estimate: typical-only SRAM views);
- DRC, LVS, routing and antennas clean; 54,551 placed cells, 537,324 um2 of
  cells, 2.858 m of wire.

Record failed because ``runs/signoff.csv`` still held the 2589.44 um
floorplan's figures (die, core and cell area, wire length, and 3,591 excepted
endpoints against 3,589); goals stay open on the die area (5,549,307 um2
against 4,930,000), a row of ``signoff/pending``.

The 78 MHz ECO (``build/eco78/rounds.rpt``) read setup +0.143 ns and hold
+0.028 ns at 12.82 ns in its round 0 and touched nothing.

Views
-----

In the same clone, ``make views VIEW_STAGE=`` and ``make views78
VIEW78_STAGE=`` wrote both revisions' views from their final databases, and
``make views-check``, ``make views78-check`` and ``make test-views-check``
passed. Every view was read back, and the four broken views were rejected:

- slow functional netlist with SPEF: ``sum_valid`` 8.751 ns after its clock;
  setup +0.316 ns, hold +0.255 ns (78 MHz: +0.162 ns);
- typical: 4.839 ns; setup +1.912 ns, hold +0.057 ns (78 MHz: +1.399 ns);
- fast: 3.177 ns; setup +2.302 ns, hold +0.030 ns (78 MHz: +1.789 ns);
- timing models: ``sum_valid`` 8.137, 4.504 and 2.959 ns after ``clk_smp``;
- abstract: 2328.980 x 2382.720 um, 402 pins, the notch open;
- GDS: top cell ``etowah_tdi``, 59 layers, the abstract's box.

``make pin-table`` regenerated ``doc/pin_table.rst`` from the base revision's
final database, and ``make picture`` wrote ``runs/layout.png``.

The SRAM paths closest to their limits were first read with a one-off script
in the same clone. That script is now ``flow/sram_paths.tcl`` (``make
sram-paths``), which gave the same figures on these views.

The results:

- Slow corner:

  - setup into an SRAM: +8.41 ns (ring SRAM 8's ``csb1``);
  - setup from an SRAM: +4.03 ns (ring SRAM 6's ``dout1[10]`` into
    ``read_capture[10]``);
  - hold into an SRAM: +0.92 ns.
- Fast corner:

  - hold into an SRAM: +0.25 ns (the position SRAM's ``din0[2]``);
  - hold from an SRAM: +6.14 ns.

All of these rest on the SRAMs' typical-only views and are estimates.

Recorded figures and release verdicts
-------------------------------------

The same clone then ran these on the same databases, each with its own
``--out``:

- ``signoff run signoff/etowah_tdi.toml --record -j 7``: **SIGNOFF OPEN
  etowah_tdi: 29 passed; open: goals**;
- then ``signoff run signoff/etowah_tdi_78.toml --record -j 7``: **SIGNOFF
  OPEN etowah_tdi_78: 29 passed; open: frozen, goals**.

Together they wrote ``runs/signoff.csv`` (commit 5f48b4a). With 5f48b4a
pulled, the two ``--release`` runs went side by side:

- ``signoff run signoff/etowah_tdi.toml --release -j 7``: **SIGNOFF FAIL
  etowah_tdi: 30 passed; failed: goals** (``die_area_um2``);
- ``signoff run signoff/etowah_tdi_78.toml --release -j 7``: **SIGNOFF FAIL
  etowah_tdi_78: 30 passed; failed: frozen, goals**.

The ``frozen`` item stops with "frozen.start is the final layout itself",
since the ECO touched nothing.

A CI dry run of 5f48b4a on a clean clone with an empty ``HOME`` (4 threads)
gave "ci: 8 passed, 0 failed" in 271 s.

Frozen check on a changed database
----------------------------------

The 78 MHz ECO touched nothing, so its frozen check had no change to judge.
As a probe, ``eco/rounds.tcl`` ran one round on the base's final database
at 12.82 ns with a setup margin of 0.25 ns (4 threads, outside the flow):

- setup went from +0.143 to +0.251 ns;
- hold stayed at +0.028 ns;
- 6 cells were resized and 8 moved, and 33 nets were routed again.

A copy of ``signoff/etowah_tdi_78.toml``, whose ``odb`` named that probe's
database, ran ``--only frozen -v``:

::

    PASS  frozen       7 of 7 items passed, 78 s
            pass ports: 0 changes
            pass logic: 0 changes
            pass clock_tree: 0 changes
    ...
    figures: cells_added=0 cells_removed=0 cells_resized=6 cells_moved=8 nets_rerouted=45

So the command judges a changed ECO database, and it stops only on one that
equals its start. The ``tool:`` row stays for the release database, which is
unchanged. The probe is not a revision of the block.

Clean rebuild in an empty ``build/``
------------------------------------

A clean clone of commit 955f172 ran ``make signoff`` at 8 threads, with an
empty ``HOME``, in a new empty ``build/``, from 05:22. For most of that time no
other run shared the machine, yet the stages were slower than in ``runs/23``:

=========== ============ ============== =====================================
stage       time, s      ``runs/23``, s log against this run's
=========== ============ ============== =====================================
place       3,113        2,043          equal line for line
cts         152          119            equal
grt         3,916        2,775          equal
route       6,372        5,632          equal, to the same four repair rounds
reroute     674          592            equal
close       stopped      1,821          rounds 0 to 2 equal
=========== ============ ============== =====================================

The comparison leaves out lines with run times, memory and progress. The close
stage's rounds 0, 1 and 2 gave this run's figures and counts. The rebuild was
stopped in round 3 at 09:40, at the end of the session, so it has no sign-off
verdict.
