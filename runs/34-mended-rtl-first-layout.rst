First layout of the mended RTL, stopped in the route stage
==========================================================

Change
------

Commits 4781953 and b49284e mend findings DR19 and DR20 in the RTL. The slip
controller keeps a two-bit count of the valid sets in a row with entry
``r+3`` due and reads that backlog on the following sets; RATE now fires when
the step is longer than entries ``r`` to ``r+3`` span by more than a count, or
when the backlog lasts three sets. The register file's read-data gate opens
on ``request_sync && ready`` and the front end's hold gate on an ``idle``
flop, both cleared by the reset. The flow, constraints, outline and ECO
scripts are release 1.2's.

Function checks
---------------

``make function-signoff SIGNOFF_CORES=3`` at commit 018b7de (the RTL above
with the new tests): lock, design, bench, coverage and mutants passed,
SIGNOFF PARTIAL as that target expects. Bench 11 of 11 runs, latency 6
cycles, throughput 100%; lines 100% (307 of 307), branches 99.27% (136 of
137); mutants 27 of 30 and 18 of 20 in control. The survivors:

======= ======== ==============================================================
mutant  draw     site
======= ======== ==============================================================
5       all      ``u_slip.u_pos_mem.write_enable`` stuck at 1 in ``!write_enable``
17      all      ``u_reg_port.acknowledge_sync`` stuck at 0 in the accept term
24      all      ``u_ring.gen_bank[4].read_enable`` stuck at 1
94      control  ``u_ring.gen_bank[2].write_e3`` stuck at 1
95      control  ``!acknowledge_sync`` stuck at 1 in the accept term
======= ======== ==============================================================

Mutants 17 and 95 are new to the draw with the front end's ``idle`` flop. In
the handshake ``acknowledge_sync`` is low whenever ``idle`` is high, so only a
stimulus outside the interface (a sample side that keeps its acknowledge
high through a register-domain reset) could tell them apart.

A first run of the same target failed its lock check, because the testbench,
a locked file, had been given a figure for the latency after a reset. The
testbench went back to its locked version (commit 018b7de).

``make model-check``, ``make cases`` (22 of 22), ``make reset-order`` (52
register-file runs, 10 front-end runs) passed, and a CI dry run of commit
018b7de in a clean clone (empty ``HOME``, 2 threads) ended ``ci: 9 passed,
0 failed``.

The layout run
--------------

A clean clone of commit b49284e ran ``make signoff NUM_THREADS=12`` from
18:28 with an empty ``HOME`` and a new, empty ``build/`` under
``/var/cache``. It was stopped at 00:43 in its route stage, unfinished, so that the
session's work could land.

=========== =========== ======================================================
stage       time, s     result
=========== =========== ======================================================
synth       96          44,022 cells (release 1.2: 43,912)
place       4,012       release 1.2 at 8 threads: 2,688
cts         224         -0.400 ns setup (``u_slip.position[1]`` to
                        ``u_slip.gap_e1``), +0.014 ns hold (estimate)
grt         1,454       +0.131 ns setup, -0.072 ns hold after repair
                        (estimate); overflow 713 before repair (met1 119,
                        met2 182, met3 205, met4 207; release 1.2: 339)
route       stopped at  three detailed routes of 20 iterations each, ending
            about       with 138, 153 and 219 markers; antenna repair
            14,600      between them found 685, 64 and 15 nets and inserted
                        1,720, 205 and 30 diodes. Stopped in the fourth
                        antenna round, before any post-route timing round
=========== =========== ======================================================

The global route overflows twice as much as release 1.2's, and now on met1
and met2 as well. The placement was made at another thread count and from a
netlist with 110 more cells, and its congestion was not read further. The
next run of this RTL should repeat the recorded thread count of 8, at which
release 1.2's stages took 5 hours 10 minutes in all.

Not done
--------

The route, reroute, close, final and ECO stages, both sign-off runs, the
views, the pin table and the picture of the new RTL were not reached. The
targets table of the README keeps release 1.2's layout figures.
