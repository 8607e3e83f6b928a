Runs
====

Each row is one run of the flow at the slow corner (ss, 1.60 V, 100 C) with
5% OCV. Slack is in ns at 13.333 ns; for the global-route rows it is the
flow's estimate after the clock tree, and hold is at the fast corner. The
placement rows of record 17 give the overflow of a global route of the
placed database (``flow/route_probe.tcl``). Before the clock tree, clocks are ideal
and hold is not judged. Overflow and DRC count global-route overflow and
detailed-route violations. Area is the placed standard-cell area without
taps, where it was measured. The record of each run that decided
something is the numbered file beside this one.

Records up to 28 name the settings files of their time. The sized outline's
chain of files (``flow/compact.tcl`` to ``flow/compact_apron.tcl``) is now the
one file ``flow/outline_2318.tcl``, with the same values and the same
floorplan and grid databases (MD5).

====== ======== =============== ======= ======= ======= ========= ===== ========= ====================================
record commit   stage reached   WNS     TNS     hold    overflow  DRC   area um2  outcome
====== ======== =============== ======= ======= ======= ========= ===== ========= ====================================
01     f28d2e4  synthesis       2.96                                               recipe G of seven (no wires)
02     f28d2e4  placement       -0.933  -7.778                                     one read flag drove nine banks
03     049c7d4  placement       -1.957  -2.113                                     slip register pulled to the ring
03     de52391  placement       -1.668  -15.314                                    same, with the gates in the region
04     f51a5b8  placement       0.300   0.000                            420,552   met; slip loop 0.418, short of 0.51
04     2383215  placement       0.309   0.000                            419,084   met; slip loop 1.411, all loops met
06     ea44c6b  global route    -0.063  -0.063  0.050   40,844                     tree skew 4 ns; routing overflowed
07     0000e0a  global route    0.328   0.000   -1.694  32,367                     placed at 0.40 density; still overflowed
08     147615e  global route    0.594   0.000   0.050   4,537                      100 um channels; west-edge pins beside macros
08     cd00642  global route    -0.014  -0.014  0.050   2,307                      west pins moved
09     7d2541a  global route    -0.014  -0.014  0.050   5,560                      20 congestion iterations; detailed route running
11     9cd1cde  global route    0.034   0.000   0.051   107                        50 um edge corridors, cells in them
11     9830b05  global route    0.079   0.000   0.050   0                          corridor rows removed
12     9830b05  sign-off        -0.523          -3.459  0         4     483,628   first routed database; 7 checks fail
13     07df899  sign-off        -0.177          0.007   0         1,213 497,856   post-route repair; extraction broke met3 area
13     e228da1  sign-off        -0.176          0.020   0         0     497,440   25 checks pass; slack, clocks, electrical open
15     aaa874d  sign-off        0.251           -0.099  0         0     499,880   setup met; port skew, scan-input hold, slews
15     5bdc142  sign-off        0.719           0.030   0         0     519,882   port skew 0.507; clock pins; SRAM clock slew
15     f574443  sign-off        0.502           0.024   0         0     521,461   clocks: one pin on a trunk; trunk slew
15     5c25b37  sign-off        0.559           0.023   0         0     520,472   all met but 17 slews (0.831 ns; runs/16)
16     0664fe5  sign-off        0.559           0.025   0         0     521,012   release run; SIGNOFF PASS (pending list of b82a9e9)
16     4c9e763  sign-off        0.559           0.025   0         0     521,012   clean-checkout make signoff; SIGNOFF PASS
17     e55fe17  placement       -0.958  -5.773          153,090         485,284   45% goal, attempt 1; probe of the placement; tree failed
17     8455755  placement       -7.387  -83.149         172,338         484,572   45% goal, attempt 2; lanes spread along strips
17     80e376c  placement       -2.263  -16.348         141,140         484,448   45% goal, attempt 3; lanes of rows 0 to 3 west
17     80e376c  placement       0.316   0.000           49,515          454,380   2300 um; tree legalization failed by ring 0
17     e2a1af5  placement       0.204   0.000           32,828          439,724   2300 um, taller west arm; same failure
18     5d2fc43  sign-off                                                          flow and ECO timing equal sign-off's (release database)
17     12e1fb3  global route                            36,594                     2318 um, west gap 150 um; placed WNS 0.137
17     de506a6  global route                            12,522          447,410   position macro lower; placed WNS 0.364
17     52bd7a4  global route                            32,076                     the same with gaps without rows
17     c045951  global route                            2,308                      box 2372 um tall; placed WNS 0.445
17     4ef4801  global route                            1,258                      west pins two tracks apart; placed WNS 0.807
19     de506a6  sign-off        0.559           0.028   0         0     521,020   release run; SIGNOFF OPEN (goals: outline)
20     f26b7cb  global route                            1,403                      probe r3 (as 4ef4801); regions had no effect
20     f26b7cb  global route                            1,887                      west-edge pins above the position macro
20     f26b7cb  global route                            818                        target density 0.55
20     5f448a4  global route                            4,000                      outline as default, density 0.50; stopped
20     d4e52b9  detailed route                          211       66              density 0.55, passage 466 um; stopped
20     2be9af1  global route                            0                          probe p1: passage 486 um
21     f229970  sign-off        -0.020  -0.020  0.027   339       51    537,278   outline as default, apron; SIGNOFF FAIL
22     24a7df1  close stage     0.311   0.000   0.028   339       0               A8: every item of the close stage met
22     c94c480  sign-off        0.311           0.028   339       0     537,330   A8's result; 1 macro pin 0.02 fF over
22     f723cda  sign-off        0.311           0.028   339       0     537,330   A9's result; only record failed, goals open
23     1bf21d1  global route                            339                        clean clone; route stopped at the 90-minute limit
23     7731baa  close stage     0.311   0.000   0.028   339       0               after round 4: 18 slew pins (a clock leaf rerouted)
24     7745a30  close stage     0.311   0.000   0.028   339       0               registers locked, best round kept: all met in round 4
24     955f172  sign-off        0.311           0.028   339       0     537,324   clean clone of runs/23; only record failed, goals open
25     901e3c4  sign-off        0.265           0.028   339       0     537,370   78 MHz revision at 12.82 ns, ECO aim 0.3 ns; frozen passed, goals open
26     08b31a8  sign-off        0.312           0.028   339       0     537,343   empty build/; record passed, goals open
26     08b31a8  sign-off        0.259           0.028   339       0     537,388   78 MHz, empty build/; 2 slew pins after the ECO
27     980f522  sign-off        0.312           0.028   339       0     537,343   release 1.1, build of record 26; goals open
27     980f522  sign-off        0.236           0.028   339       0     537,403   78 MHz, ECO repairs slew; frozen passed, goals open
28     980f522  sign-off        0.311           0.028   339       0     537,324   empty build/ at release 1.1; runs/24's base
28     980f522  sign-off        0.265           0.028   339       0     537,375   78 MHz, empty build/; frozen passed, goals open
29     bb3a47a  detailed route  -0.020  -0.020  0.027   339       51    537,278   release 1.1 rebuilt; area by kind
30     1a2aa54  placement                                                         goal box, bound regions; GPL-0301
30     f6f2ed8  placement                                                         goal box with bands; did not converge
30     14439f5  global route                            113,423                   2290 x 2300, regions; placed WNS -1.966
30     558d5c0  global route                            38,372                    2290 x 2300, no region; placed 0.342
30     b4f7b5c  placement                                                         T2 with a slip region; did not converge
31     80b1b69  global route    0.099   0.000   0.023   339             495,729   slew margin 20, from record 29's tree
31     80b1b69  global route    0.099   0.000   0.023   339             490,646   slew margin 0; not routed
31     c76b6a1  global route    0.025   0.000   0.048   882                       trees on reset, scan_en, test_mode; stopped
31     1a71b44  global route    0.245   0.000   0.052   295             493,555   reset tree, margin 20
31     80b1b69  close stage     0.499   0.000   0.030             0     502,493   margin 20; round 1 of 3, 87 slew pins; time-out
31     1a71b44  close stage     0.714   0.000   0.012             0     501,223   reset tree; round 1 of 3, 64 slew pins; stopped
32     f225785  placement       0.316   0.000                                      release 1.1's outline without regions; placement as record 29's
32     d32dce1  sign-off        0.485           0.023   339       0     503,340   S1: margin 20, route-stage sizing; only record failed, goals open
32     d32dce1  sign-off        0.479           0.022   295       0     501,900   S2: with the reset tree; one net over the slew limit
33     e7c0d77  sign-off        0.485           0.023   339       0     503,335   release 1.2: clean checkout, both revisions open on the die goal only
34     b49284e  global route    0.131   0.000   -0.072  713                        mended RTL (DR19, DR20); stopped in the route stage
35     3a6d6df  detailed route  0.131   0.000   -0.072  713       138             8 threads; as record 34; 4 nets over macro 7
35     838435c  global route                            1,112                     east gap 79.2 um (east_gap_64.tcl)
35     838435c  global route                            4,772                     soft blockages over the strips
35     838435c  global route                            4,975                     both (channel_soft_gap_64.tcl)
35     838435c  global route    -0.064  -0.085  -0.028  354                        strips 4 rows taller; now the default
36     a5f14c3  detailed route  -0.064  -0.085  -0.028  354       100             stopped; two hold nets over macro 8
37     d5b226a  detailed route  -0.064  -0.085  -0.028  354       95              stopped; guides took in macro 8
37     6754d84  detailed route  -0.064  -0.085  -0.028  354       0               first route clean; stopped in fifth 
38     782d039  detailed route  -0.064  -0.085  -0.028  354                       stopped; 3,075 markers at iteration 8
38     6020345  detailed route  -0.064  -0.085  -0.028  354       0               first route clean; stopped in second
39     5d5f21d  route stage     -3.436  -3.440  0.025   354       1               route unmet after 3 rounds; stopped
====== ======== =============== ======= ======= ======= ========= ===== ========= ====================================

``layout.png`` is the routed layout of the base revision's final database in
the release run of record 33, written by ``make picture``
(``flow/picture.tcl``). The rows of record 20 are probes of the clock tree's
database; their placed slack is in that record. The sign-off row gives sign-off's own slack, with
extracted parasitics: setup at the slow corner in functional mode and the
worst hold-type check (removal in shift mode). Its DRC column is the
detailed router's count, and its area the placed cell area without macros.
``signoff.csv`` holds the figures of the last whole sign-off run of each
revision, written by ``signoff run signoff/etowah_tdi.toml --record`` and
``signoff run signoff/etowah_tdi_78.toml --record`` in record 33.
