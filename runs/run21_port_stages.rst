Run 21: port stages on run 19's last database
=============================================

Run 21 is ``make finish`` at commit 15ef8c3 in the checkout and build folder
of run 15, which held run 19. Every stage up to ``route_eco_last`` was up to
date by content, so the run made only the two new port stages
(``route_eco_port_setup`` at SS, ``route_eco_port_hold`` at FF) and fill and
GDS. Then ``signoff run signoff/mpf.toml -j 5`` and ``make -k
signoff-scripts`` ran on the final database, with the ``mpf:slack`` and
``mpf:clocks`` rows taken out of ``signoff/pending``; then ``signoff run
signoff/mpf.toml --record -j 5``.

Diagnosis
---------

Run 19's sign-off missed setup at SS by 11.4 ps on one path, ``rst_n`` to
``u_engine.u_trigger_in/trig_ready``, and held one port register
(``g_context[11].g_slot[1].stored_addr[6]``) 61.9 ps from the port
registers' mean clock against 58.8. The flow's one-corner sessions read the
same path at +0.9 ps.

The port delays count from the register that ``at_mean_arrival`` picks from
the tree's latencies when the constraints are read. Sign-off reads the SPEF
first and the constraints after it. Every ECO session read the constraints
first, before any parasitics, so its reference register was chosen from
latencies without wires: 12 ps apart from sign-off's. A session that reads the
extracted SPEF of ``route_eco_last`` and then the constraints picks
sign-off's register (``g_context[1].g_slot[0].stored_addr[4]``, mean 306.37
ps at SS) and reads the path at -11.43 ps and the register at 61.91 ps, the
sign-off figures to the digit.

Fix
---

``flow/eco_port.tcl`` (commit 15ef8c3), in sign-off's reading order, with no
wire change:

* At SS, each port path below 15 ps takes SLVT twins from its endpoint back
  towards the port, hold buffers and clock gates left alone, each swap kept
  only where it helps the path. Then each register on a port path clocked
  more than 55 ps after the mean takes SLVT clock buffers from its leaf up
  towards its slot gate, each kept only where it brings the register nearer
  the mean and setup into every register below the buffer stays at 15 ps or
  its former slack.
* At FF, each swap goes back where the worst hold slack through the cell, or
  from the registers below a clock buffer, is under 3 ps.

The kit-update ECO ends in the same two stages (``eco_port_setup``,
``eco_port_hold``).

=====================  ======  ========  ========================================
Stage                  Corner  Time (s)  Result
=====================  ======  ========  ========================================
route_eco_port_setup   SS      109       rst_n to trig_ready -11.43 -> +17.18 ps
                                         by 4 swaps (the capture register,
                                         ``place11761``, ``_3575_``, ``_3571_``);
                                         slot 11.1's leaf and root clock buffers
                                         take the register from 61.91 to 48.82 ps
                                         from the mean; worst setup +7.90 ps
route_eco_port_hold    FF      103       0 of 6 swaps undone: hold through them
                                         17.7 ps or more; worst hold +3.91 ps
finish                 --      58        fill, GDS
=====================  ======  ========  ========================================

The stage lines are in ``excerpts/run21_port_stages.txt``.

Sign-off
--------

The first run (``excerpts/run21_signoff.txt``): ``SIGNOFF FAIL mpf``, 28
passed; failed only ``record``, whose ``setup_slack_ns`` row in
``runs/signoff.csv`` still held run 13's -25.1 ps against this run's +7.9
ps. Every other check passed:

* slack: setup at SS +7.9 ps (``write_next_bank[3]`` to ``port_select[6]``),
  hold +3.9 ps at FF, +10.0 ps at TT, +12.9 ps at SS; ``rst_n`` to
  ``trig_ready`` met; output setup at SS +37.6 ps;
* clocks: the port registers within 50.1 ps of the mean (``u_merge/ev_prefetch``,
  early) against 58.8, clock slew 47.4 ps at TT;
* electrical, routing (0 router violations), DRC, LVS, IR drop (2.13%),
  power (111.2 mW), equivalence, bench, coverage, mutants and goals.

The runs with ``--record`` and ``--release`` are described under *Recorded run*
below.

Project checks
--------------

``make -k signoff-scripts``: bump list, scan shift, four-state reset, SLVT
share and floorplan and scan targets pass; the clock report fails. Its
figure was 220.9 ps of insertion and 69.5 ps of skew at SS, the same as run
19's, since it read the global-route estimate, in which many nets of the
final database have no route (EST-0026). Extracted (commit 03ee8f5), the
same database reads 369.9 ps and 113.7 ps, with the mean arrival at 306.3 ps
against sign-off's 306.4 ps: both targets are missed, and the earlier figures
of runs 13 to 19 understated the tree. ``scripts/clock_arrivals.tcl`` gives
the cause (``excerpts/run21_clock_arrivals.txt``): the 2,656 slot registers
behind the tree contexts' gates arrive at 270 to 370 ps, 1,664 of them at 330
ps or later, where the free and merger registers arrive mostly between 260 and 310
ps. Sign-off holds only the port registers to the mean, and those pass.

Recorded run
------------

``signoff run signoff/mpf.toml --record -j 5`` at commit 15ef8c3, with the
two rows out of ``signoff/pending`` in the working tree as commit fd873f7 then
committed them: ``SIGNOFF PASS mpf: 28 passed``, the record
check not applicable since it wrote the 17 figures to ``runs/signoff.csv``
(``excerpts/run21_signoff_record.txt``; committed in 661469d). Then ``signoff
run signoff/mpf.toml --release -j 5`` at commit 661469d: ``SIGNOFF PASS mpf:
29 passed``, the record check comparing its figures with those rows
(``excerpts/run21_release.txt``).

Run 21 is built in stages: run 15's clean clone of 028d664 to the detailed
route, run 19's route ECO and last round at f9b2572 and 7de7d2b, and run 21's
port stages at 15ef8c3, each stage skipped where its inputs' content was
unchanged. A ``make signoff`` from a clean checkout of the same commit has not
been run.
