Run 15: the frozen block rebuilt on a new machine
=================================================

Run 15 is ``make signoff`` from a clean clone of commit 028d664 into an empty
build folder, with 8 threads, on a machine that replaced run 13's, whose build
folders were lost with it. Commit 028d664 takes the routed-database ECO out of
the chain again (``finish`` reads the detailed route), so every frozen stage
has the inputs of run 13 (commit 9822657). It rebuilt run 13's frozen block to
GDS and views and signed it off; its kit-update ECO was stopped, as below.

Stages
------

The machine was slower than run 13's: the detailed route took 6,684 s against
3,643 s, with the same violations at each iteration (36,446, 9,986, 8,652,
760, 147, 70, 50, 50, 3, 3, 3, 2, 2, 2, 2).

==================  ==========  ==========
Stage               Run 15 (s)  Run 13 (s)
==================  ==========  ==========
synth               214         149
floorplan to pdn    184         135
global_place        935         728
resize, placement   110         77
scan_stitch, cts    164         121
cts_hold            439         245
cts_repair          86          36
global_route        779         429
route_fix           186         94
route_hold          667         257
route_repair        177         106
detail_route        6,684       3,643
finish              71          43
views               617         330
==================  ==========  ==========

Sign-off of the frozen block
----------------------------

``signoff run signoff/mpf.toml``: ``SIGNOFF OPEN mpf (not signed off): 24
passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen,
antenna, rebuilt, levels, faults``. The ``record`` check passed 19 of 19
items: every main figure lies within 2% of run 13's in ``runs/signoff.csv``.
The open items are run 13's, to the digit:

=============  ===============================================================
Check          Run 15
=============  ===============================================================
slack          setup at SS -25.1 ps (-0.025079 ns) from the expansion engine's
               ``node_pending[28]`` to the scheduler's ``older_upper[1][2]``,
               10 of 18,234 endpoints, 150.3 ps in all; hold +2.4 ps at FF
routing        2: an M4 spacing between VDD and
               ``g_context[1].g_slot[3].u_slot_gate.enable`` at (207.852,
               96.369) um, and an M2 short between net15416 and
               ``u_engine.node_conf[99]`` at (207.747, 98.127) um
lvs            the one short, net15416 to ``u_engine.node_conf[99]``
clocks         slew at TT 87.868 ps against 60 on 18 of 7,983 register clock
               pins, worst ``u_merge/g_entry[16].u_entry.data[21]``
electrical     signal slew: 53 pins over 320 ps at SS (worst
               ``u_merge/place16537/A``, 0.3513 ns), 6 at FF (worst
               ``u_merge/_25317_/A2``, 0.3253 ns)
=============  ===============================================================

Figures: IR drop 2.134% (14.9 mV), power 111.2 mW, 79,341 placed cells, port
skew 58.6 ps, 1,027,210 um of wire.

``signoff run signoff/mpf.toml --release`` on the same build, where nothing
may be open: ``SIGNOFF FAIL mpf (not signed off): 24 passed; failed: routing,
lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
levels, faults``, the same five items that the pending rows hold open.

Project checks (``make -k signoff-scripts``): bump list, scan shift (eight
chains, 128 bits each, 0 wrong), four-state reset, SLVT share (16.0% of
79,341 cells), floorplan and scan targets pass. ``scripts/clock_report.tcl``
fails as in run 13: 219.2 ps of insertion at SS (at most 350) and 60.3 ps of
skew against 58.

The kit-update ECO
------------------

``make signoff`` starts the ECO beside the frozen sign-off. It was stopped in
its first stage (``eco_before_slow``) by ending its make process: at this
machine's pace its reroute alone would have taken about two hours, and the ECO
with its sign-off would not have ended in the time that was left. ``make
signoff`` therefore ended with ``signoff: mpf-eco exit status 2``. Run 15 has
no ECO figure; the routed-database ECO trial of run 16 used the machine
instead (``run16_route_eco.rst``).
