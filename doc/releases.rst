Releases
========

Every release builds ``etowah_tdi`` at the sized outline, a 2317.94 x 2371.84
um core with a die of 5,549,307 um2 and 27.9% utilization at synthesis
(``flow/floorplan_compact.tcl`` with ``flow/compact_apron.tcl`` at their
commits, whose values ``flow/outline_2318.tcl`` now holds). The base
revision runs ``clk_smp`` at 13.333 ns. The 78 MHz revision is made from the
routed base by a timing ECO at 12.82 ns. No release is signed off.
Sign-off gives SIGNOFF OPEN, and with ``--release`` it fails on the pending
rows of the die-area goal.

The repository holds no release tags, so each release is named by its
commits. The records commit holds the run records, the recorded figures
(``runs/signoff.csv``), the pin table, the picture and the notes of the
release. The flow-inputs commit is the one whose RTL, constraints, flow and
ECO scripts built the layout.

======= ============== ============== ================ ================================
release records        flow inputs    layout made in   ``signoff run ... --release``
======= ============== ============== ================ ================================
1.2     commit a3fa7e7 commit e7c0d77 ``runs/33``      both revisions fail on goals
                                                       only
1.1     commit bb3a47a commit 980f522 ``runs/27``      both revisions fail on goals
                                                       only
1.0     commit c57f5a1 commit 955f172 ``runs/23``,     base fails on goals only, 78 MHz
                                      ``runs/24``      on frozen and goals
======= ============== ============== ================ ================================

The RTL changed after release 1.2 for findings DR19 and DR20 (commits
4781953 and b49284e). No release carries the mends: no layout of the
mended RTL has reached sign-off (``runs/34`` to ``runs/39``).

The sized outline
-----------------

- **Outline.** Three layouts at 45% utilization overflowed global routing by
  141,140 to 172,338. No signal layer crosses a macro, so every net between
  the macro levels shares 381 tracks in the corridors and gaps (``runs/17``).
  The sized outline is the smallest box whose corridors and gaps carry those
  nets (``runs/20``, ``runs/21``).
- **Routing.** The global route still overflows by 339 where the west and
  east gaps enter the first macro level. The detailed router resolves it, and
  the reroute stage clears the markers it leaves (51 on one net in
  ``runs/21``, 53 on 5 nets in ``runs/26``).
- **Close stage** (``make close``, ``eco/rounds.tcl`` at 13.333 ns). Each
  round is timed on sign-off's extraction, both modes at three corners. The
  repair then does what the paths and the placement call for (``runs/22``):

  - a delay cell in front of any port register whose clock arrives over
    0.4 ns early;
  - useful skew where the frozen 78 MHz tree needs it;
  - a ``buf_4`` in a repeater's freed room at each macro output near its
    capacitance limit;
  - drivers sized up for slew;
  - setup by sizing, hold by the resizer.

  Only changed nets are routed again. Registers and clock cells stay locked
  in legalization, and the stage keeps its best round (``runs/24``). In
  ``runs/26`` and ``runs/27`` it met every item in four rounds, with 115
  instances touched.
- **78 MHz ECO** (``make eco78``, the same rounds at 12.82 ns on a copy of
  the routed base). It aims at 0.3 ns of setup, the margin that placement,
  the tree and global routing repair the base to, and stops when a repair
  changes no cell (``runs/25``). It repairs slew and capacitance and ranks its
  rounds by them as the close stage does, but adds no clock delay cell, since
  the base's tree is frozen (``runs/27``).

The placement regions meant to put the lanes of rows 4 to 7 in the north arm
were never honoured in releases 1.0 and 1.1, because no group was made (review
finding F11, ``runs/20``). Regions are bound to groups since ``runs/30``, and
the sized outline is built without them (``runs/32``).

Release 1.2 (commit a3fa7e7)
----------------------------

Release 1.2 keeps release 1.1's outline, floorplan, pins, grid, tree and
ECO, and changes two settings of ``flow/outline_2318.tcl``: slew repair at
a 20% margin in the global-route stage, where 1.1 used 40%, and driver
sizing for slew in the route stage before its repeaters
(``post_route_size_drivers 1``). The settings were tried as S1 in
``runs/31`` and ``runs/32``. The base carries 503,335 um2 of cells against
537,324 (-33,989 um2, mostly the resizing of the margin-40 slew repair),
setup +0.485 ns against +0.312, and 112.6 mW against 113.8 (``runs/33``).
Release 1.1's outline is built with no placement region, as it was in fact
placed (the regions of its build were never bound; ``runs/32``).

``make signoff NUM_THREADS=8`` ran in a clean clone of commit e7c0d77 with
an empty ``build/`` and an empty ``HOME`` (``runs/33``). Its record checks
failed only on the cell area, against release 1.1's figures; the
``--record`` runs then wrote this release's figures to
``runs/signoff.csv``, and the ``--release`` runs read them:

================ ============================================ ============================================
revision         ``signoff run ... --record``                 ``signoff run ... --release``
================ ============================================ ============================================
base, 13.333 ns  **SIGNOFF OPEN etowah_tdi: 29 passed;        **SIGNOFF FAIL etowah_tdi: 30 passed;
                 open: goals**                                failed: goals** (``die_area_um2``
                                                              5,549,307 against 4,930,000)
78 MHz, 12.82 ns **SIGNOFF OPEN etowah_tdi_78: 30 passed;     **SIGNOFF FAIL etowah_tdi_78: 31 passed;
                 open: goals**                                failed: goals** (as the base)
================ ============================================ ============================================

The 78 MHz ECO kept its first round: +0.154 ns at 12.82 ns, 25 instances
touched (0.05% of 54,055). It starts at -0.028 ns on this base, where it
started at +0.143 ns on release 1.1's, and does not reach its 0.3 ns aim.
The worst path of both revisions is the recovery check of
``u_ring.sum_data[43]`` behind the repeaters of ``smp_rst_n``.

The views, the pin table (pins unchanged from release 1.1), the picture and
the integration notes come from this run. The stage time-outs of
``flow/flow.mk`` changed after commit e7c0d77 (route 30,000 s, ECO 8,700 s);
they are not stage inputs, so the layout is the same at either commit.

Release 1.1 (commit bb3a47a)
----------------------------

Release 1.1 changes the 78 MHz ECO over release 1.0. It aims at 0.3 ns of
setup and stops when a repair changes no cell (commit 901e3c4, ``runs/25``),
and it repairs and ranks slew and capacitance with the clock tree frozen
(commit 980f522, ``runs/27``). The base revision's flow inputs differ from
release 1.0's only in the ECO files that the close stage shares
(``eco/rounds.tcl``, ``eco/repair.tcl``, ``eco/electrical.tcl``) and in the
ECO settings of ``flow/flow.mk``. With either commit the close stage wrote the
same base database (``runs/26``, ``runs/27``).

Its flow inputs are those of commit 980f522. Commits 9d08d7f to bb3a47a add
only records and documents, and commit bb3a47a holds the release's records.

How it was built:

- ``runs/26``. ``make signoff NUM_THREADS=8`` ran in a clean clone of commit
  c57f5a1 (release 1.0) with an empty ``build/`` and an empty ``HOME``.
  Commits 901e3c4 and 08b31a8 were pulled in while global routing ran, before
  any stage whose inputs they change. The base came out SIGNOFF OPEN (30
  passed, open: goals). The 78 MHz ECO of that commit kept a round with two
  pins over the slew limit (0.869 ns against 0.75 at ``u_slip.g3134``'s
  output), and its sign-off failed electrical.
- ``runs/27``. A clean clone of commit 980f522, with a whole copy of
  ``runs/26``'s ``build/``, ran ``make signoff NUM_THREADS=8`` with an empty
  ``HOME``. The stages through the reroute stage were up to date by their
  content hashes. The close stage and everything after it ran again, and the
  close stage wrote ``runs/26``'s database again, byte for byte. The views,
  tables, recorded figures and ``--release`` verdicts of the release come
  from this run. ``make eco78-gds`` in the same clone, with the release's
  records pulled in, found every stage up to date.
- ``runs/28``. ``make signoff NUM_THREADS=8`` ran in a clean clone of commit
  980f522 with an empty ``build/`` and an empty ``HOME``, with nothing pulled
  in. It gave SIGNOFF OPEN on both revisions (below), and its record checks
  passed against the figures of ``runs/27``. Its layouts are not
  ``runs/27``'s.

Verdicts:

================ ============================================ ============================================
revision         ``make signoff`` (``runs/27``)               ``--release`` on the same databases
================ ============================================ ============================================
base, 13.333 ns  **SIGNOFF OPEN etowah_tdi: 30 passed;        **SIGNOFF FAIL etowah_tdi: 30 passed;
                 open: goals**                                failed: goals** (``die_area_um2``
                                                              5,549,307 against 4,930,000)
78 MHz, 12.82 ns **SIGNOFF OPEN etowah_tdi_78: 31 passed;     **SIGNOFF FAIL etowah_tdi_78: 31 passed;
                 open: goals**                                failed: goals** (``die_area_um2`` as in
                                                              the base)
================ ============================================ ============================================

``runs/28`` gave **SIGNOFF OPEN etowah_tdi: 30 passed; open: goals** and
**SIGNOFF OPEN etowah_tdi_78: 31 passed; open: goals**. Without
``--release`` every failed item is on the pending list. With ``--release``
nothing may be open, so the pending rows fail.

Figures of ``runs/27``:

=========================== ============================== ==============================
figure                      base, 13.333 ns                78 MHz, 12.82 ns
=========================== ============================== ==============================
setup (slow), hold (fast)   +0.312 ns, +0.028 ns           +0.236 ns, +0.028 ns
``clk_smp`` port skew       0.394 ns (limit 0.5)           0.394 ns
worst clock pin slew        96 ps (limit 150)              96 ps
worst slew, capacitance     0.544 ns (limit 0.75),         the same
                            24.24 fF (limit 27.56)
IR drop, power              0.035%, 113.8 mW (estimate)    0.036%, 116.5 mW (estimate)
placed cells, area, wire    54,554, 537,343 um2, 2.859 m   54,557, 537,403 um2, 2.858 m
=========================== ============================== ==============================

Close-stage rounds of the base (``build/flow/close/rounds.rpt``, the same in
``runs/26`` and ``runs/27``):

===== ========= ======== ===== ===== ========= ======= ==========================================
round setup     hold, ns slew  cap.  port      touched done
      WNS, ns            pins  pins  skew, ns  in all
===== ========= ======== ===== ===== ========= ======= ==========================================
0     +0.019    +0.028   24    7     -0.846    0       routed base
1     +0.312    +0.015   24    0     -0.394    16      2 clock delay cells, 7 macro output
                                                       buffers, 7 repeaters sized down for their
                                                       room
2     +0.312    +0.028   4     1     -0.394    107     14 drivers sized up, 74 neighbours moved,
                                                       4 antenna diodes
3     +0.312    +0.028   6     0     -0.394    109     1 macro output buffer, 1 repeater sized
                                                       down
4     +0.312    +0.028   0     0     -0.394    115     4 drivers sized up, 26 neighbours moved;
                                                       all met, kept
===== ========= ======== ===== ===== ========= ======= ==========================================

ECO rounds of the 78 MHz revision (``build/eco78/rounds.rpt``, ``runs/27``):

===== ========= ========= ======== ===== ======= ======= ========================================
round setup     setup     hold, ns slew  touched touched done
      WNS, ns   TNS, ns            pins  in      in all
                                         round
===== ========= ========= ======== ===== ======= ======= ========================================
0     +0.147    0.000     +0.028   0     0       0       routed base
1     +0.259    0.000     +0.028   2     16      16      7 cells resized, 9 moved, 37 nets routed
                                                         again
2     +0.236    0.000     +0.028   0     10      25      ``u_slip.g3134`` sized up for slew, 6
                                                         neighbours moved, 3 antenna diodes, 15
                                                         nets routed again; the next repair
                                                         changed nothing, round 2 kept
===== ========= ========= ======== ===== ======= ======= ========================================

No round had a capacitance pin over its limit, and the port skew stayed at
0.394 ns. Round 1 ranks below round 0 for its two slew pins. Round 2 has none
and more setup than round 0, so it was kept. 25 instances were touched, 0.05%
of the 54,564 counted (limit 2,728). Sign-off's frozen check passed 7 of 7
items (8 cells resized, 14 moved, 189 nets routed again by its count).

The paths left below 0.3 ns are recovery checks of the ring's sum registers,
behind a chain of about 40 reset repeaters that sizing did not improve
(``runs/25``). Round 2 lost 0.023 ns on them against round 1, in a gate and
a repeater that did not move. We read it as the coupling of a net routed
again beside them, which was not traced (``runs/27``).

The route stage of ``runs/28`` gave ``runs/24``'s database byte for byte,
where ``runs/26``'s had parted from it by one route guide, so the route stage
is not repeatable from run to run at the same inputs and thread count. The
base of ``runs/28`` is therefore ``runs/24``'s database (setup +0.311 ns, hold
+0.028 ns, 54,551 cells). Its 78 MHz ECO touched 24 instances and reached
+0.265 ns (hold +0.028 ns).

Pending rows, which fail with ``--release``:

======================================= ================================== ==========================================
pending row                             figure                             cause
======================================= ================================== ==========================================
``etowah_tdi:goals:die_area_um2``       5,549,307 um2 against at most      The tracks between the macro levels set
                                        4,930,000                          the box, not the cells. No signal layer
                                                                           crosses a macro, so every net between the
                                                                           levels shares the corridors and gaps.
                                                                           Three layouts at the goal overflowed
                                                                           global routing by 141,140 to 172,338
                                                                           (``runs/17``). The sized outline is the
                                                                           smallest box that routed (``runs/20``,
                                                                           ``runs/21``)
``etowah_tdi_78:goals:die_area_um2``    the same                           the 78 MHz revision keeps the base
                                                                           floorplan
``utilization``                         27.9% of the free area at          the same cause
                                        synthesis against 45% (34.6%
                                        placed)
======================================= ================================== ==========================================

Release 1.0 (commit c57f5a1)
----------------------------

Commit c57f5a1 holds the records of release 1.0. Its flow inputs are those of
commit 955f172. The commits after it up to c57f5a1 add records, tables, notes
and the ``sram-paths`` report, and change the text of the pending list. The layout of
``runs/23`` and ``runs/24`` was built from the same inputs in steps: the
stages through the reroute stage at commit 3a16e1d with 80099b2, the close
stage at 7745a30, and the floorplan check at 955f172. The ``build/`` of that
run was not begun empty for these commits. Its stages through the reroute
stage were made for commit 3a16e1d and found up to date by their content
hashes.

The ``--release`` runs ran at commit 5f48b4a, on the databases of
``runs/24``:

================ =========================================================================
revision         ``signoff run ... --release`` at 5f48b4a
================ =========================================================================
base, 13.333 ns  **SIGNOFF FAIL etowah_tdi: 30 passed; failed: goals** (``die_area_um2``
                 5,549,307 against 4,930,000)
78 MHz, 12.82 ns **SIGNOFF FAIL etowah_tdi_78: 30 passed; failed: frozen, goals**
                 (frozen: the tool row below; ``die_area_um2`` as in the base)
================ =========================================================================

Without ``--release`` both verdicts are SIGNOFF OPEN, since every failed item
is on the pending list. With ``--release`` nothing may be open, so the
pending rows fail. The rows of the die-area goal and of utilization are those
of release 1.1, above. Release 1.0 had one more:

========================= ============================================= =============================================
pending row               figure                                        cause
========================= ============================================= =============================================
``etowah_tdi_78:frozen``  ``tool:`` the frozen check stops with         The ECO met 12.82 ns in its round 0
                          "frozen.start is the final layout itself"     (+0.143 ns) and changed nothing, so the
                                                                        78 MHz database is the base's. Standing in:
                                                                        the ECO stage compares every instance's
                                                                        master and place with the base and records
                                                                        0 touched instances. On a probe ECO
                                                                        database with 6 cells resized and 8 moved,
                                                                        the check passed 7 of 7 (``runs/24``)
========================= ============================================= =============================================

Its 78 MHz ECO aimed at 0.05 ns of setup. Round 0 of the routed base read
+0.143 ns and +0.028 ns of hold at 12.82 ns, so it touched no instance
(``runs/24``). From commit 08b31a8 on the pending list has no frozen row,
because the ECO aims at 0.3 ns, changes cells and the frozen check passes
(``runs/25``).

Figures of the base in ``runs/24``: setup +0.311 ns, hold +0.028 ns, port
skew ``clk_smp`` 0.395 ns, worst slew 0.544 ns, worst capacitance 24.24 fF,
IR drop 0.035%, 113.8 mW, 54,551 placed cells, 537,324 um2 of cells and
2.858 m of wire.

A ``make signoff`` in an empty ``build/`` at commit 955f172 gave the run's
logs through the reroute stage and its close rounds 0 to 2. It was then
stopped at the session's end, so it has no verdict (``runs/24``). ``runs/26``
later ran ``make signoff`` in an empty ``build/`` from commit c57f5a1, with
release 1.1's first ECO commits pulled in.

Earlier layouts
---------------

Before the sized outline the flow built a 2589.44 um square core, which stays
buildable with ``FLOW_SETTINGS=flow/settings.tcl
FLOORPLAN_TCL=flow/floorplan.tcl``. Before the outline goal was added to the
locked limits, that layout gave SIGNOFF PASS (commit 0664fe5 and the
clean-checkout run of commit 4c9e763, ``runs/16``). Its clean-checkout run of
commit de506a6 gave SIGNOFF OPEN etowah_tdi, 30 passed, open: goals, with a
die of 6,762,080 um2 (``runs/19``).
