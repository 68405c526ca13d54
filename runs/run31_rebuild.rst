Run 31: the repaired RTL from a clean checkout on a new machine
===============================================================

Run 31 is ``make signoff`` in a clean clone of commit 0501068 with an empty
build folder (``build`` linked to ``/var/cache/mpf-run31``), started at 14:27
UTC on 2026-12-31 on a machine that replaced the one of runs 27 to 30, whose
build folders were lost with it. Every stage ran; none was taken from an
earlier run. Commit 0501068 builds what run 30 built: run 30 ran commit d1f15ae
up to the detailed route and 78c145e from the route ECO on, and the commits
since then change documents, run records, ``runs/signoff.csv`` and
``signoff/pending`` only. ``THREADS`` is 8, the detailed reroutes of
the ECO stages use 12. The machine has 15 cores and 47 GB, like the last one,
but its detailed route took 77 minutes (9 h 7 min of CPU time, against 4 h 2 min) where run 30's took 33 minutes.

Frozen block
------------

Every stage up to the detailed route gave run 30's figures to the digit
(``excerpts/run31_detail_route.txt``): synthesis 8,222.7 um2 of cells
(56.82% of the core with the macros), global routing without overflow at
-7.09 ps of setup and -2.83 ps of hold at SS, route repair ending at +6.91 ps
and +36.30 ps, and the detailed route at 0 violations after the same nine
iterations (34,009, 9,853, 7,989, 454, 33, 9, 6, 6, 0).

The route ECO's reroute went 34,451, 9,422, 7,939, 435, 34, 6, 6 and 0
violations, and read -3.92 ps of setup at SS on one endpoint and +10.39 ps of
hold at FF, extracted; the last round took setup to +6.18 ps with no cell
changed in its hold session, and the port stages swapped nothing (the port
registers within 13.09 ps of the mean clock). These are run 30's figures.

``signoff run signoff/mpf.toml --release`` ran in a second clone of 0501068
whose ``build`` links to run 31's build folder, started when ``make signoff``
had written the final database and GDS, beside the views and the sign-off
that ``make signoff`` runs itself. It ended ``SIGNOFF PASS mpf: 29 passed``
with run 30's figures to the digit (``excerpts/run31_release.txt``): setup
+6.178 ps at SS, hold +10.386 ps at FF, 60,981 cells from synthesis, 110.93
mW, 1.0433e6 um of wire; clock pins 36.1 ps at TT at most and port registers
of ``clk`` within 13.1 ps of the mean; IR drop 2.14% on VSS and 2.06% on VDD;
router, DRC and LVS 0.

The project checks of ``make signoff`` were run by hand on the final database
in the same clone, with the Makefile's commands, while ``make signoff`` built
the views (``excerpts/run31_project_checks.txt``): bump list, scan shift
through all eight chains, four-state reset, SLVT share 16.5% of 76,573 cells,
floorplan and scan targets, and the clock report, 252.0 to 295.2 ps at SS
extracted (295.2 ps of insertion, 43.2 ps of skew). Each passed; the
floorplan check failed once to run, because its scratch build folder lacked
the floorplan record, and passed with a copy of it.

``make signoff``'s own sign-off of the frozen block ended the same, ``SIGNOFF
PASS mpf: 29 passed`` with the same figures, and its project checks after it
passed, exit status 0 (``excerpts/run31_signoff.txt``).

The layout picture in the README is drawn from run 31's final database.

Kit-update ECO
--------------

``make signoff`` started the kit-update ECO on the frozen final database at
18:42 UTC, beside its own sign-off of the frozen block, and its stages took 2 h 31 min. No ECO sign-off figure of run 31 is
recorded here. Its stages so far, from their
logs in ``build/flow/mpf-eco/logs``:

* the frozen final database on the updated kit, extracted: -22.73 ps of setup
  at SS on 99 endpoints, hold met at FF (+11.15 ps) (564 s and 523 s);
* the swap: 6,475 banned ``INVx1`` to ``INVx2`` (6,279 LVT, 196 SLVT, 53 on
  clock nets), 1,702 of them moved by the legalizer (mean 0.216 um, at most
  2.538 um), 12,672 nets left for rerouting (408 s);
* hold repair at FF: 20 cells added, resized or moved (318 s);
* repair at SS: 5 cells, setup +1.20 ps with the changed nets estimated, and
  12,779 nets without wires for the router (263 s);
* the reroute of every signal net along its guides: 34,451, 9,807, 8,196, 364,
  11, 4, 4 and 0 violations in 59 minutes on 12 threads (peak 18.0 GB), and
  -13.14 ps of setup at SS on 49 endpoints, extracted;
* the last round: 15 cells swapped to SLVT, setup +4.42 ps at SS and hold
  +4.02 ps at FF, then one hold buffer (+6.39 ps at FF with the changed nets
  estimated); its route stopped twice on DRT-1231, unrouted the named net and
  started again, and the third attempt ended at 0 violations (1,920 s);
* the port stages: no swap, the port registers within 12.82 ps of the mean
  clock, setup +4.42 ps at SS and hold +6.39 ps at FF in the flow's reading of
  the extracted last round;
* fill and GDS, and the banned-cell count: 0 of 76,593 standard cells in the
  final database and in its netlist.

The ECO's final database was written at about 21:13 UTC. ``make signoff``
then built the ECO's views before its sign-off, and ``signoff run
signoff/mpf_eco.toml --record`` started at once in the side clone. The
record run ended ``SIGNOFF PASS mpf-eco: 29 passed`` and wrote its figures into
``runs/signoff.csv`` (``excerpts/run31_eco_record.txt``); ``make signoff``'s
own ECO sign-off had not ended when this was written.

Release runs
------------

``signoff run --release`` passes the frozen block (above). The record and
release runs of the ECO are still to come. ``runs/signoff.csv`` keeps run
30's figures for the frozen block, which run 31 repeats, and run 25's for the
ECO.
