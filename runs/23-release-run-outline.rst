Clean-checkout run of the sized outline with the close stage
============================================================

The run
-------

A clean clone of commit 1bf21d1 (the sized outline as the flow's default, new
empty ``build/`` under ``/var/cache``, 8 threads, empty ``HOME``) ran ``make
gds``. Its stages repeated those of the run of commit f229970 (``runs/21``):
the logs of placement, tree and global routing equal that run's line for line
once lines with run times and memory are left out, and the route stage's
first detailed route and first two repair rounds gave the same figures. The machine was shared with the close
stage's trials (``runs/22``) and a CI dry run, so global routing took 2,775 s
against 2,123 s, and the route stage ran into the stage limit of 90 minutes in
the detailed route of its second repair round.

=========== ======= ==========================================================
stage       time, s figures
=========== ======= ==========================================================
synth       37      43,922 cells
floorplan   6       utilization 27.9% at synthesis
place       2,043
cts         119
grt         2,775   overflow 339 (met2 8, met3 120, met4 211)
route       5,400   stopped at the stage limit
=========== ======= ==========================================================

Commit 80099b2 gives the route stage 150 minutes and adds the close stage
(commits fc2159a and 24a7df1); its other stage inputs are those of 1bf21d1,
so in the same clone after ``git pull`` the stages up to global routing were
up to date and ``make gds`` started again at the route stage.

Stages after the pull (8 threads; the machine shared with the trials of
``runs/22`` at 4 threads and their sign-off at 6 cores):

=========== ======= ==========================================================
stage       time, s figures
=========== ======= ==========================================================
route       5,632   the same as ``runs/21``: 51 markers on ``corrected[71]``;
                    repair rounds ending at setup -0.020 ns, hold +0.027 ns,
                    24 pins over 0.75 ns; 23 repeaters, 303 instances changed
reroute     592     51 markers on one net; its box guide 581.10 917.52 741.86
                    1068.08; 0 markers left
close               rounds below
=========== ======= ==========================================================

Close-stage rounds (``build/flow/close/rounds.rpt``):

===== ========= ======== ========= ========= =========== ======= ================================================
round setup, ns hold, ns slew pins cap. pins port skew,  touched done
                                             ns          in all
===== ========= ======== ========= ========= =========== ======= ================================================
0     -0.020    +0.028   24        7         -0.846      0       routed base (capacitance counts macro pins
                                                                 within 3% of their limit)
1     +0.311    +0.015   24        0         -0.395      16      2 clock delay cells, 7 macro output buffers, 7
                                                                 repeaters sized down for their room
2     +0.311    +0.028   4         1         -0.394      105     13 drivers sized up, 73 neighbours moved, 1 hold
                                                                 buffer, 4 antenna diodes
3     +0.311    +0.028   4         0         -0.394      107     1 macro output buffer, 1 repeater sized down; no
                                                                 driver sized, as in any round that adds a macro
                                                                 buffer
===== ========= ======== ========= ========= =========== ======= ================================================

Round 4 sized four drivers up (``g2903``, ``g1249``, ``g1246``, ``g1243``),
moved 38 neighbours, routed 79 nets again and added 22 antenna diodes (21 of
them on one net). Its timing: setup +0.311 ns, hold +0.028 ns, capacitance 0,
port skew -0.395 ns, and **18 slew pins**, worst 1.20 ns (``wire22228/A``);
six of them are clock pins of ring bank 6's ``read_capture`` registers at
1.07 ns behind ``clkload159``. The stage ended on its warning and the finish
and GDS steps ran (9 s for the GDS). Neighbours that the legalization window
let move included registers, so their clock leaf net changed its pins and was
routed again, with the diodes. Sign-off of this database was started when the
session had to end and its verdict is not in this record.

Read from these rounds: a round that adds a macro output buffer sizes no
driver for slew (the rule of ``eco/repair.tcl``), and round 2 brought a fresh
capacitance pin near its limit, so round 3 spent itself on one buffer while
four slew pins waited for round 4, which broke 18 pins of its own. The
window must leave registers and clock cells locked, so that no clock net is
routed again for a neighbour's sake, and the stage needs room for a round
after its last change.

Own checks and sign-off, started at the end
-------------------------------------------

``make own-checks`` in the same clone (commit 3a16e1d pulled) exited 2:
``check-floorplan`` failed on the placed database with "west column 24.38 um
from the core edge (corridor 23.46 um)". Its corridor, derived from the side
pins since commit fc2159a, came out one pin short of the floorplan's own count
here, although it gave 24.38 um on the CI stop's database. This is a miss of
the check. Traced later: the check counted pins on signal nets only, and
placement turns the macros' ``clk0`` nets into clock nets, while the
floorplan counts on the scan netlist, where they are still signal nets. The
check now counts clock nets too, and passed on this run's placed database
(``make check-floorplan`` with ``CHECK_ODB`` set to it: "west column 24.38 um
from the core edge (corridor 24.38 um)", 0 failures). The base sign-off (``signoff run
signoff/etowah_tdi.toml -j 8``) failed electrical (18 slew pins, worst
1.205 ns) and clocks (six clock pins of bank 6 at 749 ps at the typical
corner) when this record was written; its verdict line was not reached.
