Synthesis recipe at full size
=============================

Run on commit f28d2e4 (first full RTL), ``make synth`` with seven settings of
``flow/synth.tcl``, each timed with ``constraints/func.sdc`` at the slow corner
(ss, 1.60 V, 100 C) without wires. The figures are worst slack in ns per path
group and the cell count of the mapped netlist.

=== ============================================== ====== ========= ===== ===== ===== =======
id  recipe                                         cells  area um2  slip  lanes read  pointer
=== ============================================== ====== ========= ===== ===== ===== =======
A   no ABC in synth, no adder map, delay mapping   72,487 433k      5.61  7.32  5.59  10.50
B   stock: ABC, full-adder extraction, adder map   31,697 334k      -6.75 -1.87 5.59  9.68
C   adder map with delay mapping                   35,161 334k      -5.05 -1.54 5.59  9.68
D   A with area mapping                            52,674 354k      3.23  5.99  5.59  9.93
E   A with the speed script                        47,914 393k      3.52  3.02  5.59  10.13
F   A with Booth multipliers                       58,644 384k      5.61  7.00  5.59  10.71
G   Booth, no adder map, area mapping              43,442 324k      2.96  4.92  5.59  9.86
=== ============================================== ====== ========= ===== ===== ===== =======

The stock adder map builds ripple adders out of full-adder cells. They cost
the multipliers 1.9 ns and the slip decision 6.8 ns (``u_slip.gap_e1``), which
matches the known behaviour of sky130hd at this size. Delay mapping without it
(A) meets timing by 5 ns but needs 72,487 cells, over the 72,000 ceiling of the
specification. Booth recoding with area mapping (G) keeps 3 ns of slack on the
slip loop and 4.9 ns on the lanes at 43,442 cells, and was chosen.

G is 1.2 times the planned 36,000 cells. At ``COLUMNS`` = 3 the same recipe
gives the count recorded in ``runs/README.rst``. We keep four columns, because
the block serves an 8 x 4 beamlet sub-array with ten macros.

Lanes are kept as separate modules until the netlist is mapped, so that every
lane cell carries ``gen_lane[L]`` in its name for the placement regions, and
flat synthesis cannot share registers between lanes.
