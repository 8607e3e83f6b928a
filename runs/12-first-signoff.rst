First routed database and sign-off
==================================

The floorplan of commit 9830b05 (record 11) was placed, given its clock tree
and routed with ``make route`` (8 threads). Detailed routing took 33 minutes
with three antenna rounds (719, 78 and 4 nets left after each). Fill and GDS
were run by hand from that database with ``flow/finish.tcl`` and the ``gds``
recipe, and then ``signoff run signoff/etowah_tdi.toml -j 6``.

Sign-off
--------

Lock, design, size, bench, coverage, mutants and goals passed, and so did
every check that had been listed only because no routed database existed:
structure, equivalence, RTL comparison, crossings, macros, grid, power, IR
drop, corners, parasitics, SDC, constrained, exceptions, gate simulation,
faults, DRC and LVS. What failed::

    fail taps: 20.24 um (at most 15), from ANTENNA_2992 at (39.1, 1022.72) to a tap; 3 cells are too far
    fail nets: 4 nets break an antenna rule: net12865 on met3 at place12864/A (ratio 6667.52, at most 6425.36) ...
    fail slew/func/ss_100C_1v60: 1820 pins over; worst u_ring.gen_bank[8].u_capture_gate.u_cell/SCE 31.91 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst hold18377/X 129.5 fF (at most 100.7)
    fail setup/func/ss_100C_1v60: -0.52326 ns (at least 0), scan_in[7] to u_ring.gen_bank[2].write_pointer_e3[4]$_DFF_P_/SCD
    fail removal/shift/ss_100C_1v60: -3.459 ns (at least 0), rst_reg_n to u_rst_reg.stage_q[1]$_DFF_PN0_/RESET_B; 58 of 1221 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk_smp: 0.97787 ns (at most 0.5), u_ring.gen_bank[0].write_address[1]$_DFF_P_/CLK at 6.442, mean 5.464
    fail slew/func/tt_025C_1v80: 718.24 ps (at most 150), u_ring.gen_bank[8].read_e4$_DFF_PN0_/CLK; 119 of 4954 pins over
    fail rules/Metal_Spacing/met1: 4 ... at 1114.537 132.770 um

Figures of that run: die 6,762,080 um2, 57,251 placed cells, wire length
2.72 m, power 109.1 mW (68.9 mW in the macros), static IR drop 0.034% with
the supplies on the met5 pins, latency 6 cycles, throughput 100%.

Causes and fixes
----------------

=========================== ========================================================= =========
failure                     cause                                                     fix
=========================== ========================================================= =========
taps                        a corridor row piece beside the halo kept no tap          0235521
antennas                    three rounds left four nets 4 to 6% over                  1d63a71
slew 31.9 ns                test_mode is constant in the flow, so its net to the 240   0235521
                            gates and the macro selects was never buffered
capacitance                 a hold buffer and an SRAM output on routed wires           0235521
setup -0.52 ns              a scan-input path longer routed than estimated             5105879
removal in shift            resets timed against a tree with 3 ns of spread            0235521
port skew 0.98 ns           column-sum and chain-end registers behind gates late       0235521
clock-pin slew 718 ps       registers and gates hung on trunk nets of the tree         6c0b518
met1 spacing                pins at row ends beside the notch blockage                 d090226
=========================== ========================================================= =========

Commit 0235521 holds both resets released in shift mode, buffers the
test_mode net with the pin free during repair, cuts corridor rows that reach
into a halo, repairs slew and capacitance at global route and delays the
early port registers by clock buffers after the tree. Commit 5105879 adds a
repair on extracted parasitics after detailed routing, in the routing
session. Commit 6c0b518 replaces a first attempt at the clock-pin slew
(buffering every clock wire over 250 um), which moved the latest port
register from 6.6 to 9.1 ns.

Detailed routing in a new session on this routed database failed twice: a
last antenna stage stopped on a register pin without access (DRT-1231), and
a first ECO trial on the final database stopped on 83 nets whose wires the
router read back as diagonal (DRT-1010). Both kinds of work now stay in the
routing session, and the 78 MHz ECO routes every signal net again.

The ECO trial's extraction at 12.82 ns gave a worst setup slack of -0.579 ns
on five endpoints, the same scan-input path first, and a hold slack of
-0.024 ns.
