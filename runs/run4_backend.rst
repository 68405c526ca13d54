Run 4: first pass through the clock tree and routing
====================================================

Run 4 takes the full design from synthesis towards GDS with the back-end
stages. Its RTL is that of commit 9d17c86, which opens each merger entry's
clock gate on an early superset of its write, and its flow is that of commit
51db322. The stages were rerun as the flow changed, each from the first stage
whose inputs changed, so the database of every stage is the one that commit
51db322 rebuilds. The floorplan of 7c0d93e takes the outline as fixed figures,
equal to what the formula gave here.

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

Routing
-------

Global routing of the repaired design used the adjustments above, needed
12 extra iterations and 16 minutes, and ended without overflow on any layer
(28.8% of the resources used). ``repair_antennas`` found nothing, since the
kit's technology LEF has no antenna rules. With global-route parasitics the
setup slack fell to -273.0 ps (TNS -174.2 ns) and hold to -60.9 ps::

  tns max -174167.36
  wns max -272.98
  tns min -3252.63
  wns min -60.93

The worst path starts at ``u_update/write_next_bank[0]`` and ends at
``u_sched/port_select[13]``: five buffers carry the bank number from the update
unit to the scheduler (about 270 ps), a 24-load buffer gives a 124 ps XNOR,
and an ``AO22x1`` drives 20.6 fF with a 177 ps slew near the end. The fix
needs either a routed-database repair that finishes, or the compare of the
write bank moved a stage earlier in the RTL, where the update unit would send
a registered one-hot bank mask.

The detailed router's first pass left 32,528 violations, most of them M2
end-of-line keep-outs (10,407) and shorts (3,368 on M2). The passes after it
left 9,970, 8,702, 702, 146, 10, 1, 1 and 0 violations. Detailed routing took
1 h 20 min on 8 threads with a peak of 16.4 GB, and left 1,105,248 um of wire
and 1,000,122 vias::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:41:47, elapsed time = 01:19:32, memory = 14188.91 (MB), peak = 16359.31 (MB)
  detail route: 0 violations

Filling placed 604,332 filler cells. The first GDS stream stopped on the
SRAMs, which have no layout: the stream script takes the cells that may stay
empty from ``GDS_ALLOW_EMPTY`` only, and ignored the ``allow_empty`` setting
that the stage gave it. With the variable set, the GDS was streamed (178 MB).
The finish stage then stopped on its own check of the layout picture, which
was 378 KB and showed little but the M8 and M9 straps; the picture is now
drawn by ``scripts/layout_image.tcl`` and the finish stage ends after the
stream.

Sign-off
--------

The full ``signoff run signoff/mpf.toml`` on run 4's GDS and database took
27 minutes and ended::

  SIGNOFF FAIL mpf (not signed off): 24 passed; failed: ir, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

=============  =======  ==========================================================
Check          Result   Figure
=============  =======  ==========================================================
bench          pass     1.801 cycles per trigger, 7.0 lookups, latency 8 and 21
coverage       pass     100% of lines and branches
mutants        pass     every mutant caught
gatesim        pass     22 of 22 items on the synthesized and final netlists
size           pass     52,045 cells, buffers and ties aside
equiv          pass     final netlist equal to the synthesized one
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass     1,105,200 um of signal wire, no router marker
power          pass     109.2 mW on the workload at TT, 100% of pins annotated
ir             fail     4.84% on VDD and 5.74% on VSS, at the corner SRAMs
drc            pass
lvs            pass
corners        pass
parasitics     pass
slack          open     setup -275.9 ps at SS (1,416 endpoints), hold -75.1 ps at FF
clocks         fail     clock slew 209.7 ps at TT against 60 ps, 339 pins
electrical     fail     543 pins over the 320 ps slew limit at SS
sdc            pass
constrained    pass
exceptions     pass
goals          pass
record         error    no runs/signoff.csv row yet
=============  =======  ==========================================================

The setup misses are those of the global route, now extracted. The hold misses
at FF (276 endpoints, worst a scan-input path from ``u_sched/port_select`` to a
tree context flop) and the slew misses appeared with the routed parasitics:
hold repair and ``repair_design`` last ran on placement estimates. The worst
slew is ``u_update/_6272_/Y`` at 1.271 ns, and the crossbar's inputs from the
SRAM read buses reach about 0.48 ns at SS. The clock slew misses sit on the
branches behind the tree context gates. The drop is highest at the SRAMs in
the corners of the core, farthest from the four bumps of each net.

The project's own checks on the final database and netlist:

* ``scripts/scan_shift_sim.sh``: all eight chains shift (``SCAN SHIFT PASS``,
  128 bits compared on each, none wrong).
* ``scripts/check_floorplan.tcl``: passed (keep-outs, pin edges and ring order,
  routing layers, 7,654 scan flops with SE on ``scan_en``, chains of 1,064 and
  206 flops).
* ``scripts/slvt_share.py``: 19.2% SLVT of 73,306 cells, against 28%.
* ``scripts/clock_report.tcl`` ran, but on the routed database it takes the
  global-route estimate without the guides and gave arrivals about 150 ps
  below the placement estimate, so its figures are not used here. The sign-off
  clocks check judged skew and latency from extracted parasitics and passed
  them; only clock slew failed.

A second full run with ``--record`` gave the same verdict and figures and wrote
``runs/signoff.csv``, so the ``record`` check has its reference.

Not done in run 4: repair after global routing, the hand-off views, and
``make signoff`` from a clean checkout.

Bump array
----------

The drop was highest at the SRAMs in the corners, farthest from the four
bumps of each net. The same ``power`` and ``ir`` checks on the same layout,
with the bumps of a 4 x 4 checkerboard (eight per net, at the first, third,
fifth and seventh eighths of the width and of the height) as power sources,
passed::

  drop/VDD 1.9787 % (at most 3), 13.9 mV at u_engine.u_xbar/g_bank[14].u_bank.u_sram/u_ram (288.046, 44.064)
  drop/VSS 2.1484 % (at most 3), 15 mV at u_engine.u_xbar/g_bank[0].u_bank.u_sram/u_ram (10.52, 44.064)

=========  ==============  ==============
Array      VDD drop        VSS drop
=========  ==============  ==============
4 x 2      4.84%, 33.9 mV  5.74%, 40.2 mV
4 x 4      1.98%, 13.9 mV  2.15%, 15.0 mV
=========  ==============  ==============

The power-grid stage now writes the 4 x 4 array, and the integration notes
require it of the chip's bump map. The grid itself is unchanged.
