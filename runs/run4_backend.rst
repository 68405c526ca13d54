Run 4: first pass through the clock tree and routing
====================================================

Run 4 takes the full design from synthesis to GDS with the back-end stages.
It starts from commit 9d17c86, whose RTL opens each merger entry's clock gate
on an early superset of its write, and the flow of the commits after it up to
e728ead.

Synthesis and placement
-----------------------

The merger change adds a data select in front of each entry's 39 record flops.
Synthesis gave 57,943 cells, of which 52,045 are logic cells without buffers
and ties (run 3: 55,413 and 49,814). The floorplan formula gave a core of
294.246 x 183.600 um (aspect 1.603, 56.1%). Placement left the setup slack at
-75.1 ps with ideal clocks, on the scheduler grant path from the update unit's
``write_next_bank`` to ``u_sched/port_select``; setup repair at placement
stopped at -77.7 ps::

  final |  0 | 1396 | 83 | 16 | 111 | +0.1% | -77.726 | -8796.5 | -7246.9 | 565 | u_engine.u_sched/port_select\[49\]

A global route of the placed design (M2 0.30, M3 0.20, M4 0.05, M5 0.20, M6 0,
M7 0.20) needed 11 extra iterations and 10 minutes, and ended without
overflow. The trial of the back-end notes had been stopped too early.

Clock tree
----------

On run 3's placement (the RTL before the merger change), the first tree left
every merger entry's gate enable failing by up to 221 ps, because the gates
sit on a shallow branch. With the superset enable, no gate enable fails; on
run 4's first tree the least slack of each gate was:

===================================  ==========
Gate                                 Slack (ps)
===================================  ==========
Update unit write data               152.0
Counters                             275.9
Tree context slots                   316.3
Counter snapshot                     507.4
Merger entries                       511.4
Update unit held entry               691.2
===================================  ==========

That tree, with leaf clusters of 40 sinks within 60 um, left setup at
-123.7 ps. The worst paths end on merger entry data flops, which hang 344 ps
down the tree, and start at flops on a loaded leaf at 468 ps
(``run4_cts_merger_path.txt``). Leaf clusters of 20 within 30 um, with the
levels balanced, took setup to -109.3 ps and the spread of the port registers
from 31 to 21 ps. A tree with ``-no_insertion_delay`` put the gates on the
register tree and moved setup to -226 ps, and delay buffers ahead of the gates,
sized from each gated branch's mean arrival, made setup worse (-134 ps). Both
were dropped. The SRAM buffers took the spread of the SRAM clocks from 126 ps
(nearest leaf, run 1) to 32 ps.

==================  =====  =====  =====  ======
Arrival at SS (ps)  min    max    mean   spread
==================  =====  =====  =====  ======
Port registers      366.2  400.3  379.1  21.2
SRAM clock pins     372.9  428.7  397.1  31.6
All registers, clk  299.2  423.8  362.6  63.4
ring_clk registers  147.0  160.5  155.0  8.0
==================  =====  =====  =====  ======

Repair after the tree
---------------------

``repair_timing`` did not finish a pass with the slow and fast views in one
session: setup over every endpoint was stopped after 22 minutes, setup over
the worst tenth after 15, and hold after 30. In a session of the fast corner
alone, hold repair found 4,870 endpoints and finished in 19 minutes. At first
it stalled at -54.4 ps on the path from ``scan_in[3]`` to the first flop of
chain 3, because the scan inputs, unread in the RTL, had no port buffer to
delay. The stitch stage now gives each scan input a buffer at its pin. Hold
repair then inserted 9,332 buffers (2.1% of the area) and left hold at
+14.05 ps at FF with setup at +95.4 ps there. At SS it found no hold
violation, and setup stood at -102.8 ps with a TNS of -69.4 ns on 1,399
endpoints. Setup repair at SS alone had not finished its first pass over the
worst tenth of the endpoints after 10 minutes and was stopped, so run 4 goes
to routing with these setup misses.
