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
