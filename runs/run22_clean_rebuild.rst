Run 22: release 1.1, make signoff from a clean checkout on a new machine
========================================================================

Run 22 is ``make signoff`` in a clean checkout of commit caca401 (no local
change) with an empty build folder (``build`` linked to
``/var/cache/mpf-run22``), started at 04:30 UTC on 2026-12-26 on a machine
that replaced the one of runs 15 to 21, whose build folders were lost with
it. Every stage ran; none was taken from an earlier run. Commit caca401 has the
stage scripts of run 21 (commit 15ef8c3) and of the kit-update ECO of run 20
(commits 1f47c07 and fd873f7); the commits between them change documents
only. THREADS is 8, the detailed reroutes of the ECO stages use 12.

Frozen block
------------

Every stage gave the figures of the runs whose inputs it shares: the global
route -25.85 ps and -391.8 ps of setup at SS as run 12 (and 13 and 15), 2
violations after the detailed route as runs 13 and 15, the route ECO's
reroute 36,241, 9,611, 8,451, 686, 127, 68 ... 0 violations as run 19, the
last round's route the same four attempts as run 19 (DRT-1231 on
``g_context[6].g_slot[3].stored_addr[24]``, then 4 violations left in the
router's own count), and the port stages the six SLVT swaps of run 21
(``rst_n`` to ``trig_ready`` -11.43 to +17.18 ps, port registers within
50.13 ps of the mean, worst setup +7.90 ps at SS). The machine was faster
than run 15's.

====================  ==========  ==========  ==========
Stage                 Run 22 (s)  Run 15 (s)  Run 19 (s)
====================  ==========  ==========  ==========
synth                 175         214         --
floorplan to pdn      130         184         --
global_place          652         935         --
resize, placement     86          110         --
scan_stitch, cts      138         164         --
cts_hold              292         439         --
cts_repair            54          86          --
global_route          533         779         --
route_fix             110         186         --
route_hold            304         667         --
route_repair          119         177         --
detail_route          4,177       6,684       --
route_eco_clock       167         --          216
route_eco_design      199         --          253
route_eco_hold        174         --          236
route_eco_repair      193         --          222
route_eco_route       4,285       --          6,935
route_eco             120         --          203
route_eco_vt          118         --          192
route_eco_last_hold   105         --          154
route_eco_last_route  2,376       --          3,755
route_eco_last        122         --          219
port stages           158         --          --
finish                38          71          --
views                 359         617         --
====================  ==========  ==========  ==========

The frozen block's final database was written about four hours after the
start.

Sign-off of the frozen block
----------------------------

``signoff run signoff/mpf.toml`` within ``make signoff``
(``excerpts/run22_signoff.txt``): ``SIGNOFF PASS mpf: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. The ``record`` check
passed 19 of 19 items against run 21's figures in ``runs/signoff.csv``, and
the figures line gives run 21's to the digit: setup at SS +7.9 ps, hold at FF
+3.9 ps, 111.18 mW, 1.0274e+06 um of wire, 36,602 timed endpoints.

Then ``signoff run signoff/mpf.toml --record -j 4`` with an output folder
of its own (``excerpts/run22_signoff_record.txt``): ``SIGNOFF PASS mpf: 28
passed``, and ``runs/signoff.csv`` came out byte for byte as before, since
run 22's figures are run 21's.

The kit-update ECO ran beside this sign-off, and the project's checks after
it, in the same ``make signoff``; their results are under *Kit-update ECO*
and *Project checks* below.

Project checks
--------------

``make -k signoff-scripts`` within ``make signoff``
(``excerpts/run22_scripts.txt``): the bump list matches the power-grid
stage, all eight scan chains shift (128 bits compared on each, 0 wrong), the
four-state reset check finds 0 of 600 core edges with an unknown control
output, the SLVT share is 15.9% of 79,724 cells, and the floorplan and scan
targets hold. The clock report fails as in run 21, with the same figures:
369.9 ps of insertion and 113.7 ps of skew at SS against 350 and 58,
extracted (the open ``mpf-clock-tree`` row). ``make signoff`` therefore
ends nonzero on this check even where both sign-off verdicts pass.

The layout picture drawn from run 22's final database
(``scripts/layout_image.tcl``) is byte for byte the committed
``runs/mpf_layout.png`` of run 21.

Kit-update ECO
--------------

The ECO stages of the same commit read run 22's own frozen final database
(``excerpts/run22_kit_eco.txt``), so for the first time the ECO starts from
the database that the frozen block's sign-off passed:

* the updated kit (``kit``, 52 s) and the frozen database on it: -21.88 ps
  of setup at SS in the flow's extraction (run 20, from run 19's database:
  -21.9 ps on 46 endpoints);
* 6,475 banned cells swapped (6,372 ``INVx1_ASAP7_75t_L`` and 103
  ``INVx1_ASAP7_75t_SL`` to their x2 twins, 50 on clock nets), 6,568 cells
  swapped, added, resized or moved (1,647 moved), 12,921 nets touched;
* every signal net rerouted: 36,202, 9,706, 8,284, 543, 113, 55, 43, 31, 31,
  19, 5, 5 and 0 violations in 3,729 s on 12 threads; then -3.12 ps at SS
  on 13 endpoints, extracted;
* the last round: 4 SLVT swaps, no hold or slew repair needed, nothing to
  route, then +3.44 ps at SS and no hold, slew or capacitance miss,
  extracted; the port stages: 1 SLVT swap on ``rst_n`` to ``trig_ready``
  (13.82 to 25.37 ps), port registers within 51.31 ps of the mean;
* 0 banned instances of 79,854 cells in the final database and netlist.

``signoff run signoff/mpf_eco.toml`` within ``make signoff``
(``excerpts/run22_eco_signoff.txt``): ``SIGNOFF PASS mpf-eco: 30 passed;
not applicable: antenna, rebuilt, levels, faults``. The ``frozen`` check
passed 5 of 5 items against run 22's frozen database, and ``record`` 19 of
19 against run 20's figures. Setup at SS +3.4 ps (run 20: +4.1), hold at FF
+5.1 ps (+4.7), 111.53 mW, IR drop 2.03% (14.2 mV), signal slew 0.287 ns at
SS at most, clock slew 51.4 ps at TT, port registers within 51.3 ps of the
mean.

``make signoff`` ended at 10:43 UTC, 6 h 13 min after the start, with
``make exit 2``: both sign-off commands passed (``mpf`` and ``mpf-eco`` exit
status 0) and the project's checks failed only on the clock report.

After the run
-------------

In the same checkout, each with an output folder of its own:

* ``signoff run signoff/mpf.toml --release -j 6``: ``SIGNOFF PASS mpf: 29
  passed`` (``excerpts/run22_release.txt``).
* ``signoff run signoff/mpf_eco.toml --record -j 6``: ``SIGNOFF PASS
  mpf-eco: 29 passed``; it wrote run 22's ECO figures into
  ``runs/signoff.csv`` (setup slack 0.003436 ns and hold slack 0.005053 ns
  in place of run 20's 0.004106 and 0.004722; the other figures unchanged)
  (``excerpts/run22_eco_record.txt``).
* then ``signoff run signoff/mpf_eco.toml --release -j 6``: ``SIGNOFF PASS
  mpf-eco: 30 passed`` (``excerpts/run22_eco_release.txt``).

Run 22 at commit caca401 is release 1.1 (see the README).
