=====================
Kit-update ECO
=====================

The kit update bans inverters and buffers weaker than x2 drive in every
threshold voltage and every AOI and OAI cell of six or more inputs, and raises
the capacitance per unit length of M1 to M4 by 12%. The ECO takes the frozen
routed database of ``mpf`` onto the updated kit within the same outline. This
page gives what it changed and what it measured.

The figures come from run 20: ``make ECO_FROZEN_STAGE= eco_before
eco_last_route`` at commit 1f47c07 and then ``make ECO_FROZEN_STAGE=
eco_finish`` at commit fd873f7 (the port stages), in a checkout of its own,
on a copy of run 19's final database, and ``signoff run
signoff/mpf_eco.toml --record -j 6`` on the result. Run 19's database is the
frozen block before run 21's port stages, which swapped six of its cells to
SLVT; run 21's final database is the one that signs off (see the README).
Earlier ECO runs (9, 13 and 18) are summed up at the end.

Run 22, ``make signoff`` from a clean checkout of commit caca401, ran the
same ECO stages on its own frozen final database, the one that signs off
(``runs/run22_clean_rebuild.rst``, ``runs/excerpts/run22_kit_eco.txt``): the
same 6,475 banned ``INVx1`` swapped to ``INVx2`` (6,372 LVT, 103 SLVT), 6,568
cells swapped, added, resized or moved (1,647 moved) and 12,921 nets touched;
every signal net rerouted to 0 violations in 3,729 s; -21.9 ps of setup at SS
on the updated kit before the ECO, -3.1 ps after the reroute, +3.4 ps after
the last round and the port stages (one SLVT swap), 0 banned instances left,
and ``SIGNOFF PASS mpf-eco``, 30 passed (hold at FF +5.1 ps, 111.53 mW, IR
drop 2.03%). The sections below keep run 20's detail.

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

Run 19's frozen database holds 6,475 banned instances, all ``INVx1`` (6,372
LVT and 103 SLVT, 50 of them on clock nets); ``scripts/banned_cells.py``
fails on it. Each became ``INVx2`` of the same threshold voltage, and no other
banned cell was found. Unchanged cells keep their place: every legalization
holds them fixed.

========================================================  ==================
Change (run 20)                                           Count
========================================================  ==================
``INVx1_ASAP7_75t_L`` to ``INVx2_ASAP7_75t_L``            6,372
``INVx1_ASAP7_75t_SL`` to ``INVx2_ASAP7_75t_SL``          103
Swapped cells moved by the legalizer                      1,646 (mean 0.29 um, at most 4.97 um)
Slew repair at SS after the swap                          13 buffers on 10 nets, 2 cells resized
Hold buffers at FF (10 ps margin)                         117; 234 cells added or moved
Setup repair at SS on every failing endpoint              4 cells resized (3 of them Vt)
Last round: LVT to SLVT swaps at SS                       5 cells
Last round: hold and slew repair at FF                    none needed
Port stages: slot 11.1's two clock buffers to SLVT        2 cells
Unchanged cells moved                                     0
========================================================  ==================

Every signal net was rerouted along its guides (the kept guides of the
unchanged nets and the incremental global route of the changed ones; 12,672
nets had lost their wires in the swap session, 77 more in the hold session).
The router went 36,244, 9,584, 8,212, 487, 105, 46, 37, 32, 32, 16, 2, 2 and 0
violations in 6,003 s on 12 threads (peak 17.7 GB). The last round's
incremental route had no net to route.

Timing
======

The capacitance rise costs the frozen database 21.9 ps of setup at SS in the
flow's extraction on the updated kit: -21.9 ps on 46 endpoints (289.5 ps in
all), where run 19's sign-off on the installed kit had one endpoint failing
(-11.4 ps, the reset port path). Hold at FF and slew stay met.

====================================  ==========  ==============  ===============  ==============
Updated kit, flow's timing            Frozen      After repairs   After reroute    Last database
====================================  ==========  ==============  ===============  ==============
Setup at SS (ps)                      -21.9, 46   met (estimate)  -8.0, 17         +4.1
Hold at FF (ps)                       met         met             met              +4.7
Pins over the slew limit, SS / FF     0 / 0       0 / 0           0 / 0            0 / 0
====================================  ==========  ==============  ===============  ==============

The frozen and reroute columns are extracted; "after repairs" times the
changed nets with the placement estimate. The last column is the port
stages' sessions, which read the extracted SPEF of ``eco_after`` before the
constraints, as sign-off does. The five swaps of the last round took the
scheduler's ``older_upper`` and ``port_select`` families from -8.0 to +4.1
ps; the two-corner swap session still read ``rst_n`` to ``trig_ready`` at
-9.1 ps, against +31.1 ps on port paths in sign-off's reading order.

The ECO holds no banned instance: ``scripts/banned_cells.py`` counts 0 of
79,854 standard cells in its final database and in its netlist.

Sign-off
========

``signoff run signoff/mpf_eco.toml --record -j 6`` on run 20 ended
``SIGNOFF PASS mpf-eco: 29 passed`` (``runs/excerpts/run20_eco_signoff.txt``),
and wrote its figures to ``runs/signoff.csv``. The ``[frozen]`` items found no
change of ports, pin shapes, pin order, outline or logic against run 19's
final database; sign-off counts 130 cells added, 6,487 resized, 1,697 moved
and 48,130 nets rerouted.

==============================================  =================  ==================
Figure                                          Frozen (run 21)    ECO (run 20)
==============================================  =================  ==================
Setup at SS (ps)                                +7.9               +4.1
Hold at FF (ps)                                 +3.9               +4.7
Port registers from the mean clock, SS (ps)     50.1               51.3
Clock slew at TT, worst pin (ps)                47.4               49.2
Signal slew, worst pin at SS (ns)               0.282              0.289
Static IR drop                                  2.13% (14.9 mV)    2.03% (14.2 mV)
Power on the workload at TT (mW)                111.2              111.5
Router, DRC and LVS violations                  0                  0
Banned instances                                6,475              0
==============================================  =================  ==================

The frozen column is run 21's sign-off, whose database has six more SLVT cells
than the run 19 database that the ECO started from. ``signoff run
signoff/mpf_eco.toml --release`` on run 20 then ended ``SIGNOFF PASS
mpf-eco: 30 passed``, its record check comparing with the recorded figures
(``runs/excerpts/run20_eco_release.txt``).

Earlier runs
============

* Run 9 tried the stages on run 6's database (``runs/run9_kit_eco.rst``):
  routing only the changed nets among the kept wires diverged, because the
  legalizer had moved swapped cells under wires that the router may not
  touch; the ECO has rerouted every signal net along its guides since.
* Run 13 (release 1.0) swapped 6,490 ``INVx1`` and read -51.5 ps at SS after
  its reroute; its sessions estimated the changed nets with the platform's
  wire RC (32.3 ohm, 0.173 fF per um), kinder than the route. From commit
  d102056 the sessions use the frozen flow's figures (40.1 ohm, 0.197 fF per
  um) with the capacitance scaled by 1.12. Its sign-off run was lost when the
  machine was replaced.
* Run 18 (commit 2f3e28e, on a copy of run 15's final database) read -56.8
  ps at SS after the reroute and ended ``SIGNOFF FAIL mpf-eco``, 25 passed:
  slack, clock slew (18 pins at 92.4 ps), one port register, 4 slew pins at
  FF, the configuration's clock-pin drivers (corrected in commit 3d6e296)
  and the record. The last round, tried by hand on its rerouted database,
  took setup to +3.05 ps by 13 swaps, and its route was not finished.
