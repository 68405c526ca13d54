=====================
Kit-update ECO
=====================

The kit update bans inverters and buffers weaker than x2 drive in every
threshold voltage and every AOI and OAI cell of six or more inputs, and raises
the capacitance per unit length of M1 to M4 by 12%. The ECO takes the frozen
routed database of ``mpf`` onto the updated kit within the same outline. This
page gives what it changed and what it measured. Neither the frozen block nor
the ECO is signed off (see the README). Run 13's ECO sign-off was lost; run
18's ended ``SIGNOFF FAIL``.

The figures come from run 13, the release run of version 1.0, whose
``make signoff`` ran the ECO stages of ``flow/eco.mk`` on its own frozen final
database beside that database's sign-off. Run 9 had tried the same stages on
run 6's database; its figures are in ``runs/run9_kit_eco.rst``. Run 15 rebuilt
the same frozen database and had its ECO stopped before the swap
(``runs/run15_rerun.rst``).

Updated kit
===========

``make kit`` writes the updated views under ``build/kit`` with
``scripts/kit_update.py``. It finds 42 banned cells by query of the Liberty,
21 in each of the two threshold voltages that the flow uses.

=========  =====  =============================================================
Group      Cells  Names (each in LVT and SLVT)
=========  =====  =============================================================
Inverters  6      INVx1, INVxp33, INVxp67
Buffers    8      HB1xp67, HB2xp67, HB3xp67, HB4xp67
AOI        14     AOI222xp33, AOI321xp33, AOI322xp5, AOI331xp33, AOI332xp33,
                  AOI333xp33, AOI33xp33
OAI        14     OAI222xp33, OAI321xp33, OAI322xp33, OAI331xp33, OAI332xp33,
                  OAI333xp33, OAI33xp33
=========  =====  =============================================================

The hold buffers count as buffers, because that is their function and their
drive is xp67. The banned cells stay in the updated Liberty with
``dont_use : true``, so that the ECO can still time the frozen database that
holds them, and they leave every cell list of the flow. The capacitance of M1
to M4 rises by 12% in the layer RC (M2 from 0.1845 to 0.2067 fF per um, M3
from 0.1540 to 0.1724, M4 from 0.1894 to 0.2122) and in 905 rows of the
extraction rules. ``scripts/kit_compare.py`` checks that nothing else differs
from the installed kit.

Cells changed
=============

Run 13's frozen database holds 6,490 banned instances, all ``INVx1`` (6,388
LVT and 102 SLVT, 50 of them on clock nets). Each became ``INVx2`` of the same
threshold voltage, and no other banned cell was found.

==================================================  ==================
Change                                              Count (run 13)
==================================================  ==================
``INVx1_ASAP7_75t_L`` to ``INVx2_ASAP7_75t_L``      6,388
``INVx1_ASAP7_75t_SL`` to ``INVx2_ASAP7_75t_SL``    102
Swapped cells moved by the legalizer                1,631 (mean 0.28 um, at most 4.97 um)
Unchanged cells moved                               0
Slew buffers added at SS                            1
Hold buffers added at FF (10 ps margin)             108, and 145 cells moved to make room
Setup repair at SS (worst 2% of endpoints)          13 cells changed
Nets left without wires for the router              12,988
==================================================  ==================

Timing
======

The capacitance rise costs the frozen database 39.9 ps of setup at SS: its
extracted worst slack goes from -25.1 ps on the installed kit (run 13's
sign-off) to -65.0 ps on the updated kit, with 114 failing endpoints and
1,397.7 ps in all, and the pins over the slew limit at SS go from 53 to 115.
Hold at FF goes from +2.4 ps to -11.1 ps on 2 endpoints.

====================================  ==========  ===============  ==================
Updated kit, SS unless stated         Frozen      After the swap   After the repairs
====================================  ==========  ===============  ==================
Setup WNS (ps)                        -65.0       -47.7            +8.8
Failing setup endpoints               114         1                0
Hold WNS at FF (ps)                   -11.1       -10.5            +10.0
Pins over the slew limit              115         1                0
====================================  ==========  ===============  ==================

The frozen column is extracted. The other two time the nets that the ECO
changed with the placement estimate, because they are not yet routed, and the
others with their extracted parasitics.

Routing
=======

Routing only the changed nets among the kept wires diverged in run 9, because
the legalizer had moved swapped cells under the wires of nets that the router
may not touch. The ECO therefore takes the wires off every signal net and
routes the whole block again along its guides: those of the unchanged nets are
the frozen route's, and those of the changed nets come from the incremental
global route of each repair. Placement, and with it every unchanged cell,
stays where it was. In run 13 the router went 36,301, 9,839, 8,988, 646, 139,
98, 43, 19, 19 and 0 violations in 4,223 s (peak 20.2 GB), against the frozen
route's 2 left after 15 iterations.

The routed ECO, extracted on the updated kit (run 13):

====================================  ==========  ==========
After the reroute                     SS          FF
====================================  ==========  ==========
Setup WNS (ps)                        -51.5       +123.5
Failing setup endpoints               28          0
Hold WNS (ps)                         +31.1       +7.9
Pins over the slew limit              12          14
====================================  ==========  ==========

The reroute cost about 60 ps of setup against the repairs' estimate (+8.8
ps), because the changed nets were timed there with the placement estimate and
every other net with its frozen extraction, while the new route differs from
both. The ECO holds no banned instance: ``scripts/banned_cells.py`` counts 0
of 79,450 standard cells in its final database and netlist.

Wire estimate of the changed nets
=================================

The ECO sessions of run 13 estimated the changed nets with the platform's
signal wire RC (32.3 ohm and 0.173 fF per um), while the frozen flow uses 40.1
ohm and 0.197 fF per um, the figures that run 6's global route gave (finding
C3 of the design review). The setup repair therefore worked
on estimates that were kinder than the route that followed. From commit
d102056 on, the ECO sessions use the frozen flow's figures, with the
capacitance scaled by 1.12 for the M1 to M4 rise (an upper bound, since part
of each wire runs above M4). Run 18 is the first ECO run with them.

Run 18
======

Run 18 ran the ECO of commit 2f3e28e (``make eco-signoff ECO_FROZEN_STAGE=``)
on a copy of run 15's final database, which has run 13's figures. Its setup
repair worked on every failing endpoint with six passes, where run 13's took
the worst 2% with two, and its sessions used the frozen flow's wire estimate.

====================================  ==========  ======================
Updated kit, SS unless stated         Run 13      Run 18
====================================  ==========  ======================
Banned cells swapped (all ``INVx1``)  6,490       6,490
Hold buffers at FF                    108         81
After the repairs, estimate           +8.8 ps     +4.5 ps
Reroute                               4,223 s     6,815 s on 12 threads,
                                                  0 violations
Setup after the reroute, extracted    -51.5 ps    -56.8 ps, 30 endpoints,
                                                  492.1 ps in all
Hold at FF after the reroute          +7.9 ps     +6.9 ps
Pins over the slew limit, SS / FF     12 / 14     0 / 4
Banned instances in the final         0           0 of 79,447
====================================  ==========  ======================

The wire estimate closed the gap only in part: the repairs read +4.5 ps, and
the extracted reroute -56.8 ps, worst into the scheduler's ``older_upper``
flags, the frozen block's own worst family. A repair on the rerouted
database with its extraction, and a second route of the few changed nets,
would be needed. Run 18's router went 30,606, 9,391, 8,160, 484, 118, 43, 31,
31 and 0 violations (peak 18.8 GB).

``signoff run signoff/mpf_eco.toml`` on run 18 ended ``SIGNOFF FAIL mpf-eco
(not signed off): 25 passed; failed: slack, clocks, electrical, sdc,
record``. Setup at SS misses by 56.8 ps on 30 endpoints, as the flow read.
Clock slew at TT is 92.4 ps on the 18 pins of the frozen block's
``clknet_4_9__leaf_clk_regs`` (87.9 ps on the installed kit), and one port
register is 60.5 ps from the mean clock against 58.8. Four merger pins reach
0.325 ns of slew at FF. The sdc items failed because this configuration still
named ``BUFx2`` as the clock pins' driver, where the frozen configuration and
the SDC have ``BUFx8`` (corrected from commit 3d6e296), and the record check
because ``runs/signoff.csv`` has no ``mpf-eco`` row. Routing, DRC, LVS, IR
drop, power, equivalence, the frozen items and the bench passed. ``signoff
run signoff/mpf_eco.toml --release`` on the same build ended with the same
verdict and the same five failed checks.

Last round, tried on run 18's database
=======================================

From commit a6643f1 the ECO ends in the same last round as the frozen block's
route ECO (``runs/run19_last_round.rst``): threshold-voltage swaps between the
LVT and SLVT twins of a cell, which share outline and pins, at SS and FF in one
session; hold repair and slew repeaters at FF; and a route of the changed nets
among the kept wires. Its sessions were run by hand, with the stage settings,
on run 18's rerouted database and SPEF (not through make, since the new stages
change the earlier stages' input lists):

* The swap session (at commit bf89220, before port paths were left out)
  gave SLVT to 13 cells for setup: four launching registers, one capturing
  register (``u_sched/grant[59]``) and eight gates and buffers of
  ``u_expand``, ``u_trigger_in`` and ``u_merge/u_select``; it took setup at SS from
  -56.76 ps on 30 endpoints to +3.05 ps; hold at FF went from +6.89 to +5.78
  ps. One more swap, of the ``BUFx24`` repeater ``u_merge/wire34552``, took
  the FF slew of its four loads from 325.0 to 323.7 ps, against a limit of
  320.
* The FF session found no hold miss; one ``BUFx6f`` halfway along
  ``u_merge/net34552`` took the four loads, with no pin over the slew limit
  on the estimate.
* The route of the two changed nets stopped with DRT-1231 on
  ``g_context[6].g_slot[3].stored_addr[24]``'s D pin, as run 19's did; with
  that net unrouted, the second attempt ended with 62 violations, and the
  session was stopped in its third attempt to give run 19 the machine. No
  extracted figure or sign-off run of this round exists.

Not measured
============

Run 13's ECO sign-off run, its views of the fast corner and of shift mode, and
``signoff run --release`` on the ECO were under way when that machine was
replaced, and their results were lost. Run 15 stopped its ECO before the swap.
Run 18 built every view of the ECO and ran its sign-off, but its figures of IR
drop, power and the clock tree report were not copied here, the ECO has not
been run on run 17's database, and ``runs/signoff.csv`` has no ``mpf-eco``
row.
