Mutant survivors
================

``make test`` on a clean clone of commit 81d2022 ran sign-off's function
checks: lines 100%, branches 99.3%, mutants 27 of 30 over all modules and 18
of 20 in control logic, both above their bars. The same four survivors are
left on commit 9c509ce. Each was read against the RTL and the specification,
and the environment that the interface description allows.

=== ======================================== ==========================================================
no  mutant                                   why no port shows it
=== ======================================== ==========================================================
5   ``u_slip.u_pos_mem.write_enable``        A cycle with no written set writes the current position
    stuck at 1                               byte to address ``W-D`` of the next entry ``W``. Entry
                                             ``W`` writes that address again before it is read,
                                             because a read at ``R`` returns entry ``R+D`` and a set
                                             reads only 31 to 503 entries behind itself.
22  ``u_reg_port`` accepts without the       This matters only while the front end is idle with the
    synchronized acknowledge (also no. 102,  synchronized acknowledge high. The front end leaves its
    control)                                 wait state only with it low, and after the request falls
                                             the sample side's acknowledge is low by the third
                                             ``clk_smp`` edge (40 ns), before the next ``clk_reg``
                                             edge can sample it. The same holds after ``rst_reg_n``.
23  ``u_ring.gen_bank[4].read_enable``       A set at ``R = F-1`` captures old bank 4 data instead of
    stuck at 1                               zeros. It reaches sums 4 and 5 of the depth-1 entry and,
                                             one row further at each step, only sums ``k`` of
                                             entries of depth ``k-3`` or less. A valid column sum
                                             takes sum ``j`` only from an entry of depth ``j+1`` or
                                             more.
94  ``u_ring.gen_bank[2].write_e3``          Bank 2 writes on every cycle. An idle cycle repeats the
    stuck at 1 (control)                     last write, and a valid set of a disabled block or the
                                             first cycles after a reset write an entry that the
                                             current fill has not yet written. The ring reads only
                                             entries that the current fill has written.
=== ======================================== ==========================================================

The first draw, on commit f28d2e4 before the ring kept per-bank flags, left
no. 5, 22, 102 and a redundant enable term in the slip controller's start
request (no. 107), now caught or no longer drawn.

Tests for the survivors
-----------------------

We looked for a test at the ports for each survivor and found none within the
specification. No. 22 and 102 would need a ``clk_smp`` slower than the
interface description allows (section Resets). The other three change only
macro contents that the design overwrites before it reads them, or partial
sums that no valid column sum uses.

The specification does support checks on internal state: the position macro
is not written for a set that is not written, a bank's read and write enables
follow the entry's flags, and the front end raises its request only with the
synchronized acknowledge low. None of them can go into the bench. Sign-off's
design check rejects a bench that reaches inside the design (item
``bench/inside``), and the gate simulations run the same bench on the flat
netlists. The front end's own assertion ``request_rises_after_acknowledge_low``
already states the handshake order in the RTL. So no test was added and the
bench is unchanged.

To confirm the arguments, we applied each survivor by hand to a copy of the
RTL and ran the ten runs of the bench with a monitor that looks inside the
design. The monitor lived only in that copy.

======= ========================================= ====== ==================================================
no      applied as                                bench  monitor, over the ten runs
======= ========================================= ====== ==================================================
5       ``write_select_n`` from ``test_mode``     pass   76,568 extra position macro writes, and the
        only                                             23,964 stream bytes that the table takes equal
                                                         those of the unchanged RTL
22, 102 ``accept`` without ``!acknowledge_sync``  pass   no ``clk_reg`` edge with the front end idle,
                                                         ``reg_req`` high and the acknowledge high
23      bank 4 ``read_enable`` read as 1 at its   pass   all 5,562 sets at ``R = F-1`` captured non-zero
        three loads                                      bank 4 data, and writes to banks 5 to 8 differ
                                                         from those of the unchanged RTL
94      bank 2 ``write_e3`` read as 1 at its two  pass   75,853 extra bank 2 writes, 33,567 of them with
        loads                                            another address or data, and the 23,984 bank 2
                                                         reads that the sums take are equal
======= ========================================= ====== ==================================================

The comparison of read data was seen to fail once. With bit 0 of the position
macro's write data inverted, all 3,177 stream bytes of the workload run
differed and the bench failed.

Pending list
------------

The mutant check passes with the survivors (26 of 30 and 14 of 20 are
needed), so no item fails. Sign-off reads ``tb/pending`` as well as
``signoff/pending``, but a row under which nothing fails must be removed, so
no row was added.

Function checks of commit 9c509ce
---------------------------------

We ran sign-off's function checks on the unchanged bench and RTL::

    signoff run signoff/etowah_tdi.toml --only lock,design,bench,coverage,mutants -j 3 --out /var/cache/etowah_mutants/function

The verdict was SIGNOFF PARTIAL with 5 checks passed and the other groups not
run. Every figure equals that of the release run of commit 4c9e763.

=================== =================== ======================================
figure              release run         this run
=================== =================== ======================================
bench runs          10 of 10 pass       10 of 10 pass
lines               100% (296 of 296)   100% (296 of 296)
branches            99.3% (134 of 135)  99.3% (134 of 135)
mutants, all        27 of 30            27 of 30, survivors 5, 22, 23
mutants, control    18 of 20            18 of 20, survivors 94, 102
=================== =================== ======================================

The branch not covered is the test-mode arm of the reset synchronizer
(``rtl/etowah_reset_sync.sv:17``). In control logic no. 107 was again set
aside by rule and redrawn. The gate simulations and the other groups were not
run.
