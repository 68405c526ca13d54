Runs 27 to 29: the repaired RTL
===============================

Commit 73a5bb2 repairs four faults of the frozen RTL (design review, *Faults of
the frozen RTL*, I1 to I4), and commit a52aa8f adds their cases to the
sign-off bench. The machine of runs 22 to 26 had been replaced, so every run
below started with an empty build folder, on 15 cores with ``THREADS`` 8.

Run 27
------

Run 27 was ``make signoff`` at commit ed30169 (the frozen RTL of release 1.2
with the route ECO clock split of 20072a8). It was stopped during global
placement, five minutes in, once the RTL repairs were committed, and has no
figures.

Run 28
------

Run 28 is ``make signoff`` in a clean clone of 73a5bb2, fast-forwarded to
a52aa8f (bench and documents only, no input of a layout stage changed) before
its detailed route. Synthesis to global routing went as in run 25. The
tree stage's balance gave 325.0 to 359.8 ps (34.8 ps) at SS with the placement
estimate, global routing had no overflow and -15.8 ps of setup slack at SS,
and route repair ended at +0.4 ps.

The detailed route did not converge. After its 15 iterations 119 violations
were left, and 118 of them lie in four 20 um bins at x 200 to 240 um and y 100
to 140 um (``runs/excerpts/run28_detail_route_drc.txt``):

.. code-block:: text

   violations by iteration: 33343 9604 7913 825 369 253 225 204 210 191 185 181 179 122 119 119
   by type:  Short 54, Lef58EolKeepOut 27, Lef58CutSpacingTable 17, Metal Spacing 14, Lef58SpacingEndOfLine 7
   by layer: M3 1, M4 6, M5 24, M6 71, V5 15, V6 2

That is the lower left corner of bank 9, the top SRAM of the inner column on
the right of the spine, and the channel between banks 8 and 9 below it. The
read buses of banks 11, 13 and 15 cross bank 9 on M6 and descend beside bank
9's own pins on its left edge, and the scheduler's logic at the spine's edge
joins them. The global router had planned that corner with the whole of M6
(layer adjustment 0), and the most M5 and M6 guides of the block lie there
(x 198 to 228 um, y 90 to 102 um, in 6 um bins). Run 25's detailed route had
left 1 violation on the same floorplan, so the small change of placement that
the repaired RTL brought was enough to tip it.

Two repairs on run 28's routed database did not converge either. A trial
rip-up and reroute of the violation nets and of every net within 2 um of a
marker (on 4 threads, outside the flow) went from 119 to 102 violations in six
iterations. The route ECO's reroute of every signal net along the guides that
the detailed route had updated stood at 147 after its ninth iteration
(33770 9148 7795 555 206 159 158 151 147). Run 28 was stopped there.

Run 29
------

Commit df4e70c takes 40% of M5 and 30% of M6 out of the global routing
capacity at the corners where the spine meets the inner SRAM columns, from
the channel between the two SRAM rows to 44 um above it, on both sides of the
spine; the regions are found from the SRAM instances (x 195.5 to 240.5 um on
the right, 58.0 to 103.0 um on the left, y 86.2 to 145.8 um). Run 29 is
``make signoff`` at df4e70c, in a clone mounted over run 28's checkout path
in a private mount namespace, with a build folder seeded with run 28's stages
up to ``cts_repair``, which were up to date by content. Global routing had no
overflow and -2.9 ps of setup slack at SS, and route repair ended at +3.9 ps.

Run 29's detailed route reached 0 violations at its ninth iteration, in 34
minutes (``runs/excerpts/run29_detail_route.txt``):

.. code-block:: text

   violations by iteration: 34858 9451 7781 411 14 6 3 2 2 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Detailed route
     - Run 28 (a52aa8f)
     - Run 29 (df4e70c)
   * - Violations after iteration 3
     - 825
     - 411
   * - Violations after iteration 4
     - 369
     - 14
   * - Violations at the end
     - 119 after 15 iterations
     - 0 after 9 iterations
   * - Setup at SS after route repair
     - +0.4 ps
     - +3.9 ps

The clock report on its routed database (``scripts/clock_report.tcl`` by
hand, extracted) reads 277.8 to 323.5 ps at SS for the 7,776 registers on
``clk``: 323.5 ps of insertion and 45.6 ps of skew, within 350 and 58.

Run 29's route ECO split no clock net and its reroute ended at 0 violations;
the last round and the port stages changed nothing more. The stages from
synthesis to the views took about two hours (22 minutes in run 28, 1 h 40 min
in run 29). Its sign-off failed two checks
(``runs/excerpts/run29_signoff.txt``), and every other check that had run
passed, among them slack at every corner, DRC, LVS, IR drop and the bench on
the final netlist:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 594 s
           fail registers: 259 of 8006 registers' next states differ from the RTL: u_engine.u_sched.older_upper[1][0], ...
           note: 51 registers of the final netlist have no partner: u_engine.u_sched.older_upper[0][15], ...
   FAIL  electrical   11 of 13 items passed, 1300 s
           fail slew/func/SS: 1 pins over; worst u_engine.u_xbar/_08428_/A 0.3455 ns (at most 0.32)

The comparison with the RTL failed on two arrays that Yosys had inferred as
memories and widened: the trigger queue (4 entries of 44 bits, whose flops
were named ``queue[0][0..87]`` and ``queue[1][0..87]``) and the scheduler's
age matrix. The comparison paired ``queue[1][0..43]`` and
``older_upper[1][0..6]`` with RTL bits of other entries (51 differ, 51 flops of
the netlist have no partner, 208 registers behind them are not proved).
``signoff run --only rtl`` on run 29's own databases passes on the placed
database (``3_3``) and fails from the scan stitch (``4_1_scan``) on, with the
same 259 registers. With read_slang's ``--no-implicit-memories`` (commit
d1f15ae) the arrays are plain registers named as flat vectors, and the same
check passes on that synthesis's stitched database (68 s).

The slew miss is a two-pin net of 32.5 um driven by an ``OR4x1`` in SLVT: the
route ECO's slew repair took 32 pins over the limit to 1, the last round's
SLVT swap found no twin for the driver, and its repeater pass works at FF,
where the pin is within the limit. Since commit 5bde0c4 the SLVT stage hands
the pins still over the limit at SS to that repeater pass. A trial on run 29's
databases (``runs/excerpts/run29_slew_trial.txt``) put a ``BUFx6f`` halfway
along the net, and after the last round's route, extracted at SS, no pin was
over the limit, no endpoint failed and the router left no violation.

Run 29 was stopped in the kit-update ECO's reroute once the comparison had
failed, and has no kit-ECO figures.

Run 30
------

Run 30 is ``make signoff`` at commit d1f15ae from a clean checkout with an
empty build folder, started at 14:02. Its checkout was fast-forwarded to
78c145e during the detailed route, which changes only the last ECO round's
slew hand-over and documents, so no stage that had run saw a changed input.
The tree stage's balance gave 289.5 to 324.5 ps (35.1 ps) with the placement
estimate, global routing had no overflow and -7.1 ps of setup slack at SS,
route repair ended at +6.9 ps, and the detailed route reached 0 violations at
its eighth iteration (``runs/excerpts/run30_detail_route.txt``):

.. code-block:: text

   violations by iteration: 34009 9853 7989 454 33 9 6 6 0

Extracted, its routed tree reads 251.2 to 293.9 ps at SS: 293.9 ps of
insertion and 42.7 ps of skew.

The route ECO split no clock net and its reroute ended at 0 violations with
-3.9 ps on one endpoint at SS. In the last round the SLVT stage left no pin
over the slew limit at SS, and its route ended at +6.2 ps at SS and +10.4 ps
of hold at FF, with 0 violations. ``signoff run signoff/mpf.toml`` inside
``make signoff`` gave **SIGNOFF PASS mpf, 29 passed**, the comparison with the
RTL and the slew check among them (``runs/excerpts/run30_signoff.txt``):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 293 s
   PASS  electrical   13 of 13 items passed, 1246 s
   PASS  routing      6 of 6 items passed, 1961 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=60981 ... cell_area_um2=10333 wire_length_um=1.0433e+06 power_mw=110.93 period_ns=1.176 setup_slack_ns=0.006178 hold_slack_ns=0.010386 ...
   SIGNOFF PASS mpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --record`` on the same build, from a second clone, passed as
well (28 passed, the record written) and wrote run 30's figures for the frozen
block into ``runs/signoff.csv`` (``runs/excerpts/run30_record.txt``); the
kit-update ECO's rows there are still run 25's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frozen block
     - Run 25 (release 1.2)
     - Run 30
   * - Setup at SS
     - +3.6 ps
     - +6.2 ps
   * - Hold at FF
     - +5.2 ps
     - +10.4 ps
   * - Power at TT on the workload
     - 111.2 mW
     - 110.9 mW
   * - Cells from synthesis
     - 61,166
     - 60,981
   * - Tree after the detailed route, extracted
     - 328.4 ps, 47.6 ps of skew
     - 293.9 ps, 42.7 ps of skew

The project's own checks in the same ``make signoff`` passed on run 30's
final database (``runs/excerpts/run30_project_checks.txt``): bump list, scan
shift through every chain, four-state reset, SLVT share (16.5% of 76,573
cells), floorplan and scan targets, and the clock tree at 252.0 to 295.2 ps
at SS, 295.2 ps of insertion and 43.2 ps of skew extracted, so the pending row
for the tree targets was removed. Not done when this record was written: the
kit-update ECO (in its reroute), the ECO's sign-off, and a release run of
either level.
