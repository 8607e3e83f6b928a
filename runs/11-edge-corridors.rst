Edge corridors
==============

Nearly all of the overflow of record 08 lay in gcells of no capacity. The
congestion report of that run (commit cd00642) lists 5,540 units of overflow,
5,402 of them in gcells with a capacity of 0, between x = 0 and 600 um and
y = 400 and 1400 um::

    violation type: Vertical congestion
        srcs: net:clknet_leaf_29_clk_smp
        comment: capacity:0 usage:1 overflow:1
        bbox = (6.9000, 2125.2000) - (13.8000, 2132.1000) on Layer -

Each SRAM has its port-0 control and address pins (``clk0``, ``csb0``,
``web0`` and part of ``addr0``) on its west side and port 1's on its east
side. The west ring column and the position macro were flush with the west
core edge and the east column with the east edge, so those pins faced 5.52 um
of margin, and every wire to them crossed gcells that the macros block.

Fix
---

The outer columns and the position macro stand 49.68 um in from the core
edge (``edge_corridor`` in ``flow/settings.tcl``), and the gaps between the
columns shrink from 270 to 220 um, so the outline is unchanged. Global
routing of that floorplan (commit 9cd1cde without its last change) fell to
an overflow of 107, all in the corridor beside ring macro 0, where the
placer had put cells of the slip controller. Placement blockages over the
corridors then left their taps outside legal rows (DPL-0004 on 1,091 taps),
so commit 9830b05 removes the corridor rows and their taps at the floorplan.

The antenna repair of the routing stage stopped that run (GRT-0232,
"Routing congestion too high"), because its reroute of 3,303 nets does not
accept overflow. Antennas are now repaired after detailed routing, and
global and detailed routing are separate stages (``flow/grt.tcl``,
``flow/route.tcl``).

Figures
-------

Both runs with 8 threads from a clean placement. Slack is the flow's estimate
at global route (slow corner for setup, fast for hold).

=========================== ========== ======= ======= ========= ======= =======
run                         commit     WNS     TNS     hold      slip    overflow
=========================== ========== ======= ======= ========= ======= =======
flush macros (record 08)    cd00642    -0.014  -0.014  0.050     1.234   2,307
corridors with cells        9cd1cde-   0.034   0.000   0.051     0.168   107
corridors without rows      9830b05    0.079   0.000   0.050     0.104   0
=========================== ========== ======= ======= ========= ======= =======

Global routing of commit 9830b05::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            446027        116191           26.05%             0 /  0 /  0
    met2            432486        143238           33.12%             0 /  0 /  0
    met3            466307         64296           13.79%             0 /  0 /  0
    met4            294746         65224           22.13%             0 /  0 /  0
