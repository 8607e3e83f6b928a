78 MHz ECO trials
=================

``make eco78`` (``eco/eco_78.tcl``) reads the routed base, extracts both
corners in a session of its own, and in each round repairs setup and hold at
12.82 ns with the clock tree held, legalizes only the new and resized cells,
counts the touched cells against 5% of the 57,764 cells without taps and fill
(2,888), routes every signal net again and fills.

============ ========================== =====================================================
commit       base database              outcome
============ ========================== =====================================================
4aa60e1      first routed (9830b05)     extraction rewrote the wires, and the incremental
                                        detailed route read them back as diagonal (DRT-1010,
                                        83 nets)
6c0b518      first routed (9830b05)     full reroute; antenna repair tried a diode on a held
                                        clock net (ODB-0373)
c3641cf      routed base of e228da1     repair crashed in its estimate from global routing
                                        (signal 11)
e3f1e9e      routed base of e228da1     repair stopped on EST-0104 (placement estimates
                                        beside the SPEF)
2b7d70f      routed base of e228da1     one round: repair, full reroute (antennas 292, 12,
                                        0 nets), then check_placement failed (DPL-0033)
                                        before the database was written
f8b1bae      routed base of e228da1     reroute of changed nets only: round 1 reached
                                        -0.196 ns (one scan-input endpoint), hold +0.021 ns,
                                        171 instances; round 2's repair crashed in buffer
                                        removal (signal 11 in stitchTrees)
9263ba6      routed base of e228da1     scan-input setup false in functional mode, no
                                        buffer removal: -0.103 ns, then +0.072 ns after
                                        one round, hold +0.021 ns, 3 instances touched
9263ba6      routed base of aaa874d     ``make eco78``: -0.089 ns, then +0.235 ns after one
                                        round, hold +0.021 ns, 2 instances touched; GDS
                                        written; sign-off run below
============ ========================== =====================================================

At 12.82 ns the routed base of commit e228da1 starts at a worst setup slack
of -1.341 ns and a total of -7.417 ns over 24 endpoints, with hold at
+0.020 ns (round 0 of ``build/eco78/rounds.rpt``, extracted with the kit's
corner rules). The round of commit 2b7d70f repaired to -0.199 ns before
routing (56 cells resized, 2 cloned), and its extraction after the full
reroute read::

    round setup_wns_ns setup_tns_ns hold_wns_ns touched_instances
    0 -1.341 -7.417 0.020 0
    1 -0.170 -1.192 -0.177 1270

The 1,270 touched instances include the diodes of the new antenna rounds and
stay under the limit of 2,888. Hold fell to -0.177 ns with the new routes,
and the last check_placement stopped the stage before the database was
written, so the 78 MHz revision has no routed database, GDS or sign-off run
yet.

Later trials
------------

The DPL-0033 of commit 2b7d70f was no fault of the round: on the routed base,
with fill removed and the tie-cell padding set, check_placement already
reports the same 16 tie cells, each abutted by an antenna diode that the
router's repair placed after legalization. Sign-off DRC passed on that base,
so the check now runs with the padding cleared, as in the base flow's finish
stage. Each round now routes again only the nets whose pins were added,
removed, resized or moved (287 nets in the first round of commit f8b1bae, 10
in that of 9263ba6), keeping the clock tree's wires; its detailed route took
about a minute and left no antenna violation.

The last endpoint of commit f8b1bae, scan_in[5] to the scan input of
u_slip.last_position[27], could not be repaired: it is a scan-input path that
is false in functional mode, where the revision is judged. The trials of
commit 9263ba6 read that exception (``constraints/func_scan.sdc``). The two
9263ba6 trials on the e228da1 base ran by hand in ``build/eco_dev`` (6
threads); the last ran through ``make eco78-gds`` (8 threads).

Sign-off of the revision (``signoff run signoff/etowah_tdi_78.toml -D
flow=build/flow3 -j 6``, base of commit aaa874d, revision of commit 9263ba6):
SIGNOFF FAIL, 26 passed. frozen passed (7 of 7 items), and so did DRC, LVS,
routing, antennas and every function check. What failed::

    fail output_setup/func/ss_100C_1v60: -0.26164 ns (at least 0), u_ring.delay_line[93]$_DFF_P_/Q to scan_out[2]; 1 of 71 endpoints miss
    fail hold/func/tt_025C_1v80: -0.099007 ns (at least 0), scan_in[7] to u_ring.gen_bank[2].write_pointer_e3[6]$_DFF_P_/SCD; 7 of 9862 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk_smp: 0.64257 ns (at most 0.5), u_ring.sum_data[25]$_DFF_PN0_/CLK at 5.881, mean 5.238; 265 of 341 port registers over
    fail slew/func/tt_025C_1v80: 335.53 ps (at most 150), u_ring.row[159]$_DFF_P_/CLK; 5 of 4954 pins over
    fail slew/func/ss_100C_1v60: 109 pins over; worst g310/A 0.9976 ns (at most 0.75)
    fail period/clk_smp: the workload test=workload runs clk_smp at 13.334 ns, and the mode func signs it off at 12.82 ns
    error run: runs/signoff.csv has no row for etowah_tdi_78

All but the first and the last two are the base's own misses (record 15).
The first comes from the base's port balancing too: seven clock buffers put
the last flop of chain 2 at 6.06 ns, 0.56 ns after the reference register.
The workload now runs the bench at 12.82 ns (``[power] workload`` in the
revision's configuration), and ir, which follows power, fails with it.

On the base of commit 5c25b37
-----------------------------

``make eco78`` found setup +0.463 ns and hold +0.024 ns at 12.82 ns (round 0)
and wrote the base unchanged, 0 instances touched. The frozen check of
sign-off then stops ("frozen.start is the final layout itself"); that is a
``tool:`` row in ``signoff/pending``, with the ECO's own instance comparison
standing in. ``signoff run signoff/etowah_tdi_78.toml -D flow=build/flow3 -j 7
--record`` (``build/signoff/r78d``): SIGNOFF OPEN, 29 passed; open: frozen
(the row above) and electrical (the base's 17 slew pins). Slack passed in
every mode and corner at 12.82 ns (setup +0.335 ns, hold +0.023 ns); power
114.7 mW with the bench at 12.82 ns; IR drop 0.035%; DRC and LVS passed.

A round that also repaired slew and capacitance (``repair_design -slew_margin
10 -cap_margin 10`` ahead of the timing repair, with the 17 slew pins of the
base counted on the ECO's extraction) inserted two buffers and stopped twice in
its detailed route on DRT-1231 (u_slip.table_byte[119]/RESET_B without an
access point), the second time with one free site kept beside every moved
cell. A third trial removed the wires of the 29 nets on the cells within
5 um of that pin and routed again, which passed; but repair_design, working
on global-route estimates, saw 3 of the 17 slew pins, and round 1 left 16 of
them (14 instances touched), so the trial was stopped. None of this is in the
committed stage; the base's 17 slew pins stay open. Next: resize the drivers
of the nets that the extracted parasitics show over the limit.

The f574443 base (record 15) needed one round: -0.024 ns to +0.052 ns, one
instance resized, 5 nets routed again. Its sign-off at 12.82 ns
(``build/signoff/r78c``) passed slack (+0.444 ns, hold +0.024 ns), frozen
(7 of 7 items), power (114.3 mW with the bench at 12.82 ns), IR drop
(0.035%), DRC and LVS; clocks and electrical failed as in that base.
