Second sign-off and the extraction fault
========================================

The fixes of record 12 were run through the whole flow with 8 threads (clock
tree of commit 6c0b518, routing stage of commit 07df899), then finish, GDS and
``signoff run signoff/etowah_tdi.toml -j 8 --record``.

The tree stage buffered 37 clock nets with slow pins, and the port balancing
reached all 348 port registers within 0.4 ns of the latest (6.202 ns) in
eight passes. Global routing ended with no overflow, WNS +0.023 ns and hold
+0.032 ns. Detailed routing took 53 minutes: five antenna rounds (701, 71,
15, 7, 4, then 0 nets), the post-route repair on extracted parasitics (one
setup endpoint, three hold endpoints, 47 instances changed), and six more
rounds. The stage's own figures after it: WNS +0.176 ns, hold +0.008 ns.

Sign-off
--------

Fixed since record 12: taps, antennas, removal in shift mode, the test_mode
slew and the notch spacing. The setup miss shrank from -0.523 to -0.177 ns,
the port skew from 0.978 to 0.608 ns (135 to 19 registers over), and the
worst clock-pin slew at the typical corner from 718 to 333 ps. What failed::

    fail setup/func/ss_100C_1v60: -0.17683 ns (at least 0), scan_in[5] to u_slip.last_position[27]$_DFF_PN0_/SCD; 1 of 10667 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk_smp: 0.60759 ns (at most 0.5), u_ring.gen_bank[0].write_address[3]$_DFF_P_/CLK at 5.934, mean 5.326; 19 of 348 port registers over
    fail slew/func/tt_025C_1v80: 333.07 ps (at most 150), u_ring.gen_bank[7].read_e4$_DFF_PN0_/CLK; 234 of 4954 pins over
    fail slew/func/ss_100C_1v60: 126 pins over; worst g288/A 5.147 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 5 pins over; worst wire19800/X 277.8 fF (at most 81.49)
    fail rules/Min_Area/met3: 1212 in .../routing/violations.txt
    fail rules/NS_Metal/met1: 1 in .../routing/violations.txt
    fail other/rst_smp_n: rst_smp_n, rst_reg_n: matches no crossing that an earlier entry has not taken
    fail rule/m3.6: 1212 of 'm3.6 : min. m3 area : 0.240um²' at (2279.20, 2512.26) in etowah_tdi ...
    fail rule/m1.1: 2 of 'm1.1 : min. m1 width : 0.14um' at (1945.76, 974.91) in etowah_tdi ...

LVS, IR drop, power, antennas, placement and every function and logic check
passed. The run wrote ``runs/signoff.csv`` (``--record``); figures: setup
-0.177 ns, hold +0.007 ns, cell area 497,856 um2, wire length 2.80 m, power
110.3 mW.

Our own checks on the same final database: ``make scan-shift`` passed (nine
chains of 613, 614, 613, 613, 613, 614, 613, 610 and 51 flops from four
start states, 54 s), and ``make xcheck`` passed.

Causes and fixes
----------------

The 1,212 minimum-area markers come from the extraction in the routing
session. OpenRCX rewrites the wires that it extracts: on the database of
record 12, a DEF written before extraction held 3,559 RECT patches and
659,624 segments, and one written after it 411 and 217,368. The route of this
run was extracted twice in its session, the second time after the last
detailed route and before the database was written. The same rewrite explains
the diagonal wires (DRT-1010) of the ECO trial in record 12. Commit e228da1
extracts a written copy in a session of its own and reads the SPEF back.

The slew and capacitance misses sit behind buffers (``wire19800``,
``load_slew19806``) that the post-route repair_design added while the
parasitics were the rewritten ones, and that legalization then moved away
from their loads. Commit e228da1 leaves slew and capacitance to the placement
and global-route stages.

The shift-mode reset crossing matched nothing once the resets were held in
shift, so commit e228da1 drops that entry.

Not fixed yet: the clock-pin slew comes from the port-balancing buffers
(clkbuf_4, each driving a group of registers spread over a leaf), which were
added after the slow-pin pass; and the port skew was balanced to 0.4 ns on the
flow's estimate, which sign-off reads 0.2 ns wider. The next tree stage should
run the slow-pin pass after the balancing, with a stronger buffer, and
balance to a narrower window.

Third run
---------

The routing stage of commit e228da1 was run again from the same global
route (37 minutes): the same antenna rounds, a post-route repair that changed
6 instances (one setup and three hold endpoints), and no antenna violation
after it. Its own figures: WNS +0.179 ns, hold +0.020 ns. The whole sign-off
run on that database (``-j 8``) passed 25 checks. Routing, DRC, antennas,
placement, LVS and every function, logic, power and IR check passed; the
record check matched ``runs/signoff.csv``. Still open::

    fail setup/func/ss_100C_1v60: -0.17612 ns (at least 0), scan_in[5] to u_slip.last_position[27]$_DFF_PN0_/SCD; 1 of 10667 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk_smp: 0.57939 ns (at most 0.5), u_ring.gen_bank[0].write_address[3]$_DFF_P_/CLK at 5.906, mean 5.327; 27 of 348 port registers over
    fail slew/func/tt_025C_1v80: 335.19 ps (at most 150), u_ring.gen_bank[7].read_e4$_DFF_PN0_/CLK; 234 of 4954 pins over
    fail slew/func/ss_100C_1v60: 90 pins over; worst u_ring.gen_bank[1].u_copy_gate.u_cell/SCE 1.236 ns (at most 0.75)

Run again with ``signoff/pending`` brought up to date (``-j 6``), the same
database gave ``SIGNOFF OPEN etowah_tdi (not signed off): 28 passed; open:
slack, clocks, electrical``.

The setup miss goes through a 1.2 ns hold buffer (``dlygate4sd3_1``) that the
scan input needs for its hold check, and ends on a scan input whose setup
time with the scan enable held low is 0.84 ns at the slow corner; the flow
repairs with the enable free and reports +0.179 ns for the same database.
The test_mode net to the clock gates was buffered at placement, but later
repairs hold it constant while routing lengthened it. ``make scan-shift``
passed on this final database as well (64 s).

============================= ========== ========== ========== ===========
figure                        9830b05    07df899    e228da1    limit
============================= ========== ========== ========== ===========
setup, func, slow (ns)        -0.523     -0.177     -0.176     0
worst hold-type check (ns)    -3.459     0.007      0.020      0
port skew, slow (ns)          0.978      0.608      0.579      0.5
clock-pin slew, typical (ps)  718        333        335        150
router markers                4          1,213      0          0
DRC markers                   0          1,214      0          0
power (mW)                    109.1      110.3      110.3
============================= ========== ========== ========== ===========
