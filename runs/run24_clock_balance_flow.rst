Run 24: the balanced clock tree in the flow
===========================================

Run 24 is ``make signoff`` in a clean checkout of commit 378263b, which puts
run 23's trial e into the tree stage: ``flow/cts.tcl`` sources
``flow/clock_balance.tcl`` after the SRAM clock buffers, takes the builder's
21 delay buffers out of the tree of ``clk`` and adds whole ``BUFx4f`` cells
at the inputs of early subtrees to a 35 ps goal. The balance estimates clock
wires at 0.025 kohm/um and 0.21 fF/um instead of M5's values, from a fit to
run 22's routed tree (below). The checkout is run 22's folder
(``/work/run15``) moved to commit 378263b, with a new build folder
(``/var/cache/mpf-run24``) that holds copies of run 22's results up to
``scan_stitch``: the stage runner hashes the command line, which names the
checkout's path, so only a checkout at the same path could take them. Those
stages' inputs are unchanged since caca401, and the runner reported each of
them up to date; every stage from ``cts`` on ran. THREADS is 8. Started at
12:18 UTC on 2026-12-26.

The estimate fit
----------------

``scripts/clock_estimate_fit.tcl`` on run 22's ``5_2_detail_route.odb``
writes the clock arrival of each of the 7,777 registers of ``clk`` at SS
from that database's SPEF (written by ``scripts/clock_report.tcl``) and from
the placement estimate over a grid of clock wire resistance and capacitance;
``scripts/clock_estimate_fit.py`` compares them
(``excerpts/run24_clock_estimate_fit.txt``). The difference between
extracted and estimated arrival belongs to the leaf net: within a leaf net
its standard deviation is 0.6 ps, between the 551 leaf nets' means 8.2 ps
with M5's values (0.0193 kohm/um, 0.1716 fF/um). With M5's values the
200 registers that the estimate puts latest are extracted 25.5 ps later
than estimated and the 200 earliest 10.8 ps later, so a tree balanced on
that estimate spreads by about 15 ps more once routed. With 0.025 kohm/um
and 0.21 fF/um the deviation between leaf nets is 4.5 ps and the two ends
are off by 17.6 and 15.6 ps, 2 ps apart; the balance uses these values.
``set_wire_rc -clock -layer M5``, which the other stages use, reads that
database's registers at 261.6 to 347.3 ps, a few ps later than the explicit
M5 values of the grid (257.7 to 342.9 ps).

Tree stage and global route
---------------------------

The tree stage's log (``clock balance:`` lines, arrivals with the fitted
estimate, SS):

=========================  ===========  ======  =========  =========
Step                       Registers    Spread  Setup WNS  Hold WNS
=========================  ===========  ======  =========  =========
As built                   270.1-375.2  105.1   -34.9      -143.7
21 delay buffers out       232.1-364.6  132.5   -71.3      -104.0
3 passes, 130 cells added  318.5-357.6  39.1    -43.8      -118.7
Legalized                  318.9-358.2  39.3    -44.1      -118.7
=========================  ===========  ======  =========  =========

With the M5 estimate of the other stages the tree stage ends at -49.0 ps of
setup (run 22: -43.1 ps before repair). At global route (8 threads, no
overflow) setup reads -22.9 ps with -497.6 ps TNS and hold -4.1 ps (run 22:
-25.9, -391.8 and -14.8), and the clock report on the globally routed
database, which takes the M5 placement estimate, 286.1 to 329.5 ps:
43.3 ps of skew. Route repair ended at +4.5 ps of setup at SS with the
global-route estimate (run 22: +3.9 ps).

The route stages undid the balance
----------------------------------

The detailed route (6,696 s, run 22: 4,177 s) ended with 13 violations
after 15 iterations (run 22: 2). Extracted, the clock report on
``5_2_detail_route.odb`` reads 273.0 to 365.2 ps: 92.3 ps of skew and
365.2 ps of insertion against 58 and 350. This is better than run 22's
tree at the same stage (252.7 to 370.6 ps, 117.9 ps) but far from the
estimate's 43 ps.

The M5 estimate of each database after global routing finds the stage that
did it:

=====================  ===========  ======
Database               Registers    Spread
=====================  ===========  ======
``5_1_global_route``   286.1-329.5  43.3
``5_1_1_fix``          266.4-347.6  81.2
``5_1_3_repair``       266.4-347.6  81.2
``5_2_detail_route``   266.4-347.6  81.2
extracted (DR)         273.0-365.2  92.3
=====================  ===========  ======

``route_fix`` moves every tree buffer (``clkbuf_*``) that stands more than
12 um from the centre of its loads onto that centre, a fix made for run 4's
clock slew misses. It moved 133 buffers, among them the upper levels of the
tree and the buffers of the gated context-slot branches: the registers of
``g_context[4].g_slot[1]`` went from 294.2 to 345.4 ps, those of
``g_context[12].g_slot[1]`` from 292.7 to 268.8 ps. The balance had been
built on the buffers' old places.

Run 24 was stopped at 15:25 UTC in the route ECO's reroute
(``route_eco_route``), after ``route_eco_clock`` to ``route_eco_repair``
had run: its tree could not meet the targets any more, and the build was
wanted for the corrected tree stage. It has no sign-off.

Correcting the tree stage
-------------------------

Three trials of the tree stage ran on run 24's ``4_1_scan.odb`` in folders
of their own, on 4 threads (``flow/cts.tcl``, then
``scripts/backend_trial.sh``), beside run 24:

* Commit 23d1c06: the moves of ``route_fix`` (now in
  ``flow/clock_moves.tcl``) made once in the tree stage before the balance.
  The tree stage ended at 320.9 to 361.8 ps (40.9 ps) with the balance's
  estimate; at global route setup read -7.7 ps with -16.9 ps TNS and no
  hold miss, and the clock report's M5 estimate 281.0 to 333.9 ps
  (52.9 ps). ``route_fix`` still moved 16 buffers, the root
  ``clkbuf_0_clk`` by 47 um among them, and the spread went to 97.1 ps
  (243.2 to 340.4 ps): the moves had been made before the delay buffers
  came out, which changed the loads of the upper levels, and in one pass,
  while a moved buffer changes the centre of its parent's loads. Stopped
  after ``route_fix``.
* The delay buffers out first, then the moves repeated until none is over
  1 um (3 passes, 133 buffers): the latest register moved from 364.6 to
  395.7 ps with the balance's estimate before the balance, and the balanced
  tree read 352.7 to 388.3 ps, about 20 ps over the insertion target once
  the fit's offset is taken off. The upper levels had left the places that
  the builder gave them. Stopped in the tree stage.
* The delay buffers out first, then the moves to convergence at leaf
  buffers only (buffers that drive a register, a clock gate or an SRAM;
  run 4's slew misses were all there): 114 buffers in 2 passes, and the
  balanced tree 329.2 to 362.9 ps (33.7 ps) with the balance's estimate,
  setup -39.0 ps before repair. This is commit 488b1ba. Stopped in the tree
  stage, since run 25 builds the same commit through ``make signoff`` on 8
  threads.

Run 25 is that ``make signoff``, in the same checkout moved to commit
488b1ba with a new build folder (``/var/cache/mpf-run25``) seeded as run
24's, started at 15:29 UTC.

Run 25 so far
-------------

The tree stage gave the trial's figures (114 buffers moved in 2 passes,
329.2 to 362.9 ps with the balance's estimate, setup -36.9 ps with the M5
estimate). At global route (no overflow) setup reads -11.1 ps with -71.0 ps
TNS and hold -2.5 ps, against run 22's -25.9 ps, -391.8 ps and -14.8 ps.
``route_fix`` moved no clock buffer, and the M5 estimate of the registers
stayed at 290.4 to 332.3 ps (41.9 ps) across it; route repair ended at
+0.4 ps of setup at SS with the global-route estimate. The detailed route
ran from 16:05 to 18:25 UTC (8,412 s) and ended with 1 violation in the
router's count after 15 iterations (run 22: 2).

Extracted, the clock report on run 25's ``5_2_detail_route.odb``
(``excerpts/run25_clock_detail_route.txt``) reads the 7,777 registers of
``clk`` at 280.8 to 328.4 ps at SS: **328.4 ps of insertion and 47.6 ps of
skew, within the specification's 350 ps and 58 ps**, against 252.7 to
370.6 ps (117.9 ps) for run 22's tree and 273.0 to 365.2 ps (92.3 ps) for
run 24's at the same stage. The port registers span 299.6 to 318.4 ps, the
SRAM clock pins 293.3 to 352.7 ps. The fit's offsets had put the balanced
tree at about 312 to 347 ps; it came out 31 ps earlier at the early end and
19 ps earlier at the late end, so its spread is 13.9 ps over the balance's
33.7 ps, where the fit expected about 2 ps. The M5 estimate of the globally
routed database (290.4 to 332.3 ps, 41.9 ps) was nearer on this tree.

This is the detailed route, not the final database: the route ECO and the
last round (slew splits of clock nets, hold and setup repair, Vt swaps on
port paths) still change the tree, and the clock report is judged on the
final database.

The route ECO split the tree's upper nets
-----------------------------------------

The session that ran the detailed route ended during the route ECO's
reroute; ``make signoff`` was started again in the same checkout and build
folder at 19:52 UTC, every stage up to ``route_eco_repair`` was up to date
by content, and the reroute ran again from its start (6,392 s, run 22:
4,285 s). It ended with 8 violations in the router's count after 15
iterations (run 22: 0); the last round's incremental route took the 12
nets that the router's report named and ended at 0 violations.

``route_eco_clock`` split 13 clock nets (run 22: 21) whose sinks were over
its 50 ps goal at TT: ``clknet_1_0_0_clk`` and ``clknet_1_1_0_clk``, the
two nets under the root's first buffers, nine nets of the register tree's
fourth level and one net under the update unit's write gate. Every sink of
every one of them is a buffer or one of the tree builder's CKINVDC dummy
loads; none is a register, clock gate or SRAM clock pin, where sign-off
judges clock slew (60 ps at TT). Each split moves the buffer to the centre
of the sinks that it keeps and puts the copy at the centre of the others.
``clkbuf_1_1_0_clk`` left the place where the balance had timed it, its
input went from 121.5 to 158.9 ps and its output from 145.7 to 193.4 ps,
and the half of the tree below it came 30.5 to 34.9 ps later. Extracted,
the clock report on ``5_3_eco.odb`` reads 275.6 to 343.2 ps: 343.2 ps of
insertion, within 350, and **67.6 ps of skew, over 58**; the registers'
arrivals moved by -27.5 to +32.4 ps from the detailed route
(``excerpts/run25_clock_route_eco.txt``, from per-pin arrivals of both
extracted databases). The final database reads the same 275.6 to 343.2 ps
at SS (``make signoff``'s ``check-clock-tree``, FAIL on skew;
``excerpts/run25_clock_final.txt``).

Commit 20072a8 changes ``flow/eco_clock.tcl`` to split only nets with a
register, clock gate or SRAM clock pin over the goal. On run 25's
``5_2_detail_route.odb``, in a scratch folder, it lists the same 25 slow
nets (the clock port's net among them) and splits none. Run 26 builds it
(below).

Run 25's route ECO and last round
---------------------------------

With the splits, the route ECO's repairs had more to do than run 26's
(below): repair_design left -31.6 ps at SS with the changed nets
estimated, hold repair at FF added 496 cells, setup repair ended at
+0.4 ps. After the reroute, extracted, setup at SS read -14.8 ps with
-101.3 ps TNS on 21 endpoints and hold at SS +5.9 ps; the last round's
threshold-voltage step swapped 2 cells to SLVT (setup +3.6 ps at SS, hold
+0.9 ps at FF), its hold step changed 34 cells (hold +5.2 ps at FF), and the
last incremental route ended at 0 violations; the port
stages found no port path under 15 ps and swapped nothing (the largest
clock offset of a port register 27.75 ps from the mean of 305.57 ps).

Sign-off of both levels
-----------------------

``make signoff`` ended at 00:39 UTC on 2026-12-27 with exit status 2, on
``check-clock-tree`` alone (the skew above); the power-source, scan-shift,
reset, SLVT share (16.1% of 78,886 cells) and floorplan checks passed.

* ``SIGNOFF PASS mpf``, 29 passed (``excerpts/run25_signoff.txt``): setup
  at SS +3.6 ps, hold at FF +5.2 ps, sign-off's clock skew 67.6 ps and mean
  arrival 305.6 ps at SS, port registers within 27.8 ps of the mean (limit
  58.8), clock slew 47.4 ps at TT, signal slew 0.274 ns at SS at most, no
  router, DRC or LVS violation, IR drop 2.13%, 111.2 mW. The record check
  passed against run 22's figures.
* The kit-update ECO of run 25's frozen final database: on the updated kit
  the frozen database reads -28.6 ps at SS on 49 endpoints; 6,474 banned
  cells swapped (50 on clock nets), the reroute (3,710 s) ended at 0
  violations with -12.7 ps on 10 endpoints, 4 cells swapped to SLVT took
  setup to +4.1 ps, and no banned instance remains.
  ``SIGNOFF PASS mpf-eco``, 30 passed (``excerpts/run25_eco_signoff.txt``):
  setup at SS +4.1 ps, hold at FF +6.6 ps, clock skew 68.8 ps, clock slew
  48.2 ps at TT, IR drop 2.02%, 111.5 mW, and the ``frozen`` items found no
  change.

Record and release
------------------

``signoff run --record`` ran once for each level on run 25's build, the
frozen block in run 25's checkout and the kit-update ECO in a second clone
of 488b1ba with the same build folder, so that neither run wrote the
other's rows; ``runs/signoff.csv`` joins the two (``SIGNOFF PASS mpf``, 28
passed, and ``SIGNOFF PASS mpf-eco``, 29 passed, the record check not
applicable in a recording run; ``excerpts/run25_record.txt``). With that
file in both checkouts, ``signoff run --release`` passed both levels: 29
and 30 passed (``excerpts/run25_release.txt``,
``excerpts/run25_eco_release.txt``). Commit 488b1ba with run 25's build is
release 1.2 (see the README).
