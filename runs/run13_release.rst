Run 13: release 1.0, not signed off
===================================

Run 13 is ``make signoff`` from a clean clone of commit 9822657 into an empty
build folder, with 8 threads, on a machine shared with run 12's last stages,
run 14 and the route ECO trials. It is the release run of version 1.0: it
builds the frozen block to GDS and its views, runs ``signoff run
signoff/mpf.toml`` and the project's checks, and beside them the kit-update
ECO to its own GDS, views and ``signoff run signoff/mpf_eco.toml``. Its
frozen stages have the same inputs as run 12's (``run12_floorplan.rst``), and
it rebuilt the same databases: the tree database of both runs is
byte-identical.

Neither block is signed off. The frozen block ends ``SIGNOFF FAIL``.

Stages
------

==================  =========  =====================================================
Stage               Time (s)   Result
==================  =========  =====================================================
synth               149        61,166 cells
floorplan to pdn    135        core 294.246 x 183.600 um, 12 um channels
global_place        728
resize, placement   77         +20.3 ps at SS, placement estimate
scan_stitch, cts    121        8 chains (1,111 x 7 and 206)
cts_hold            245        8,534 hold buffers at FF
cts_repair          36         -64.7 ps at SS, placement estimate
global_route        429        no overflow; -25.9 ps, -392 ps TNS
route_fix           94         -15.1 ps
route_hold          257        4,311 hold buffers; -5.9 ps at FF
route_repair        106        +3.8 ps at SS, 115 threshold-voltage swaps
detail_route        3,643      2 violations after 15 iterations
finish              43         fill, GDS
views               330        abstract, netlist, SPEF, two SDCs, three models
==================  =========  =====================================================

Sign-off of the frozen block
----------------------------

``signoff run signoff/mpf.toml``: ``SIGNOFF FAIL mpf (not signed off): 23
passed; failed: record; open: routing, lvs, slack, clocks, electrical``.
``record`` compared the run with run 6's figures in ``runs/signoff.csv``; a
``--record`` run on the same build then wrote run 13's figures there. The
open items, each a row of ``signoff/pending``:

=============  ===============================================================
Check          Run 13 (run 6 in brackets)
=============  ===============================================================
slack          setup at SS -25.1 ps on 10 of 18,234 endpoints, 150.3 ps in
               all (-210.6 ps on 1,405); hold met, +2.4 ps at FF (-3.1 ps)
routing        2 violations: an M2 short and an M4 spacing in the mid-height
               gap at x = 207.7 to 207.9 um (53 over bank 9)
lvs            1 short, net15416 to ``u_engine.node_conf[99]`` (29)
clocks         clock slew at TT 87.9 ps on 18 of 7,983 pins, worst at merger
               entry 16 (85.6 ps on 10)
electrical     signal slew at SS over 320 ps on 53 pins, 47 in the merger,
               worst 0.351 ns; 6 at FF (182 at SS)
=============  ===============================================================

The worst setup path runs from the expansion engine's ``node_pending[28]``
to the scheduler's ``older_upper[1][2]``. Every other check passed: DRC (0
violations), equivalence, bench, coverage, mutants, gate simulation, grid,
macros, parasitics, corners, power, IR drop, constraints, exceptions, SDC,
placement, crossings and goals.

===========================  ==========================================
Figure                       Run 13
===========================  ==========================================
Setup slack, SS / TT / FF    -25.1 / +90.3 / +119.7 ps
Hold slack, SS / TT / FF     +22.5 / +10.5 / +2.4 ps
Placed cells, cell area      79,341; 10,543 um2 (61.5% with the SRAMs)
Power on the workload, TT    111.2 mW (94.8 mW in the SRAMs)
Static IR drop               2.13% (14.9 mV) of the 3% limit
Clock arrival, clk at SS     311.3 ps (sign-off's mean)
Port skew                    58.6 ps
Router violations, DRC       2; 0
===========================  ==========================================

Project checks (``make -k signoff-scripts``): bump list, scan shift of every
chain, four-state reset, SLVT share (16.0% of 79,341 cells, limit 28%) and
floorplan and scan targets pass. The clock tree check fails:
``scripts/clock_report.tcl`` gives 219.2 ps of insertion at SS (at most 350)
and 60.3 ps of skew against 58, with registers from 158.9 to 219.2 ps.

Against run 6, the two-stage merger, the tree without root delay buffers, the
corrected wire estimate, critical nets routed first and the 12 um channels
took setup from -210.6 ps on 1,405 endpoints to -25.1 ps on 10, met hold,
cut signal slew misses from 182 to 53 pins and the router's violations from
53 to 2.

What was not run
----------------

The routed-database ECO that would repair the last setup, slew and routing
misses was not in the chain at commit 9822657. Run 14 (commit d3fdc0e) put it
there and was stopped in detailed routing when the ECO's reroute, tried on
run 12's database, stopped with DRT-1231 (``run12_floorplan.rst``).

The kit-update ECO of this run was routed with no violation and written to
GDS (``doc/eco.rst``), but its ``signoff run signoff/mpf_eco.toml``, its fast
and shift views and ``signoff run --release`` on it were under way when the
machine was replaced, and their results were lost with its build folders. Run
15 (``run15_rerun.rst``) rebuilt the frozen block to the same figures.
