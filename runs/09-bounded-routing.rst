Bounded routing rounds
======================

The routing stage of record 08 spent over ten minutes on each antenna round:
every round rerouted its 2,755 nets through all 50 congestion iterations,
because overflow remained. Commit 7d2541a bounds the stage to 20 congestion
iterations and two antenna rounds. Run by hand from the clock-tree database of
record 08 (``flow/route.tcl`` with 8 threads).

Global routing ended at a total overflow of 5,560 (met2 3,639), against 2,307
after 50 iterations. The antenna rounds found 1,265 and then 924 violations
and inserted 487 jumpers on 390 nets and 4,663 diodes. The second round's
reroute alone took over ten minutes.

The detailed route was still running when this record was written, so the
run has no marker count, routed timing or GDS yet; the pending list says so.
The antenna load comes largely from the SRAM inputs, whose run-time LEF copies
state a gate area on every input pin, at the end of wires that cross a whole
column of macros.
