Mutant survivors
================

``make test`` on a clean clone of commit 81d2022 ran sign-off's function
checks: lines 100%, branches 99.3%, mutants 27 of 30 over all modules and 18
of 20 in control logic, both above their bars. The survivors, each read
against the RTL and the specification:

=== ======================================================== ==========================================================
no  mutant                                                   why no port shows it
=== ======================================================== ==========================================================
5   ``u_slip.u_pos_mem.write_enable`` stuck at 1             an idle cycle writes the current position to the address
                                                             that the next set writes again before any read of it
22  ``u_reg_port`` accepts without the synchronized          the front end returns to idle only after that acknowledge
    acknowledge (also no. 102, control)                      has fallen, and the minimum ``rst_reg_n`` outlasts the
                                                             sample side's own fall
23  ``u_ring.gen_bank[4].read_enable`` stuck at 1            a set at ``R = F-1`` then reads old data instead of
                                                             zeros, but only into sums of depth-1 entries beyond sum
                                                             0, which no full-depth chain ever uses
94  ``u_ring.gen_bank[2].write_e3`` stuck at 1 (control)     an idle cycle rewrites the last entry with the data and
                                                             address it already holds
=== ======================================================== ==========================================================

The first draw, on commit f28d2e4 before the ring kept per-bank flags, left
no. 5, 22, 102 and a redundant enable term in the slip controller's start
request (no. 107), now caught or no longer drawn. None of the four can be
told apart at the ports within the specification, so no test was added.
