Run 26: the route ECO without splits of buffer-only clock nets
==============================================================

Run 26 is ``make signoff`` at commit 20072a8, whose route ECO clock stage
(``flow/eco_clock.tcl``) splits only clock nets on which a register, clock
gate or SRAM clock pin sees more than 50 ps at TT. Every other input is
run 25's (commit 488b1ba), so it differs from run 25 from
``route_eco_clock`` on. The checkout is a clone of 20072a8 at
``/work/run26``, mounted over run 22's checkout path (``/work/run15``) in a
private mount namespace, so that the stage runner, which hashes each stage's
command line with the checkout's path in it, could take run 25's stages;
its build folder (``/var/cache/mpf-run26``) holds copies of run 25's
results up to ``detail_route``, which the runner reported up to date.
THREADS is 8, the route ECO's router 12 threads, at nice 19 beside run 25's
sign-off and kit-update ECO.

The first attempt, started at 22:15 UTC on 2026-12-26, was killed by the
kernel's out-of-memory handler 23 minutes into the route ECO's reroute
(status 137), while run 25's sign-off and its kit-update ECO's reroute ran
beside it; its processes had been given the highest out-of-memory score so
that run 25's would be spared. The second attempt, started at 23:15 UTC,
found the stages before the reroute up to date and ran on from there.

Route ECO
---------

``route_eco_clock`` split no net: the stage's report lists the same 25
nets over 50 ps at TT as in run 25, every one with buffer or inverter
inputs alone over the goal. The repairs had less to do than run 25's:

=======================  ===========================  ===========================
Stage                    Run 25 (13 splits)           Run 26 (no split)
=======================  ===========================  ===========================
repair_design, SS        -31.6 ps, 302 cells          -8.2 ps, 296 cells
hold repair, FF          496 cells, +10.0 ps          2 cells, +10.3 ps
setup repair, SS         30 cells, +0.4 ps            7 cells, +6.7 ps
reroute                  6,392 s, 8 violations        5,328 s, 1 violation (M6 short)
after reroute, SS        -14.8 ps, 21 endpoints       -1.6 ps, 2 endpoints
after reroute, FF hold   +0.9 ps                      +9.8 ps
=======================  ===========================  ===========================

The figures are the stages' own: repairs with the changed nets estimated,
the reroute's extracted. Run 25's reroute ran alone; run 26's ran at
nice 19 beside run 25's kit-update ECO and sign-offs, so the times are not
comparable.

The tree after the route ECO
----------------------------

Extracted, the clock report on run 26's ``5_3_eco.odb``
(``excerpts/run26_clock_route_eco.txt``) reads the 7,777 registers of
``clk`` at 281.7 to 330.0 ps at SS: **330.0 ps of insertion and 48.3 ps of
skew, within the specification's 350 and 58**, against 275.6 to 343.2 ps
(67.6 ps) for run 25's at the same stage and 280.8 to 328.4 ps (47.6 ps)
for the detailed route that both share. The port registers span 299.5 to
318.4 ps, the SRAM clock pins 292.9 to 352.3 ps. This is the database
before the last round (threshold-voltage swaps, hold repair and an
incremental route of the changed nets); the clock report is judged on the
final database.

Last round and the final database
---------------------------------

The third attempt, started at 02:16 UTC on 2026-12-27 once run 25's
release runs had passed their heavy checks, found every stage up to
``route_eco_last_hold`` up to date; the second had been killed by the
out-of-memory handler in the last round's route beside run 25's two
``--record`` runs. The last round swapped 1 cell to SLVT (setup +3.4 ps at
SS, hold +9.8 ps at FF), its hold step changed nothing, its incremental
route ended at 0 violations, and the port stages found no port path under
15 ps and swapped nothing (port registers within 55 ps of the mean of
306.4 ps). Extracted, the clock report on run 26's ``final.odb``
(``excerpts/run26_clock_final.txt``) reads 281.7 to 330.0 ps at SS:
**330.0 ps of insertion and 48.3 ps of skew, within 350 and 58**, the
first final database of the project to meet both targets.

``SIGNOFF PASS mpf``, 29 passed, in the same ``make signoff`` at 03:30 UTC
(``excerpts/run26_signoff.txt``): setup at SS +3.4 ps, hold at FF +9.8 ps,
sign-off's clock skew 48.3 ps and mean arrival 306.4 ps at SS, port
registers within 24.8 ps of the mean, clock slew 47.9 ps at TT, router 0,
IR drop 2.13%, 111.2 mW; the record check passed against release 1.1's
figures, which the checkout of 20072a8 holds. The project checks of the
same ``make signoff`` then passed, ``check-clock-tree`` among them (330.0 ps
and 48.3 ps, PASS), with power sources, scan shift, reset, SLVT share and
floorplan. The kit-update ECO was in its reroute when this record was
written; neither run 26 level has a release run.
