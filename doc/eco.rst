=====================
Kit-update ECO
=====================

The kit update bans inverters and buffers weaker than x2 drive in every
threshold voltage and every AOI and OAI cell of six or more inputs, and raises
the capacitance per unit length of M1 to M4 by 12%. The ECO takes the frozen
routed database of ``mpf`` onto the updated kit within the same outline. This
page gives what it changed and what it measured. The frozen block is not
signed off (see the README), and the ECO has not yet produced a routed
database, so every figure after the swap below is from before the ECO's
detailed route.

The figures come from run 9 in the run records, the ECO stages of
``flow/eco.mk`` run on run 6's frozen database. Run 8's database, the newer
frozen layout, has not been through the ECO.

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

The frozen database holds 6,175 banned instances, all ``INVx1`` (6,033 LVT and
142 SLVT, 87 of them on clock nets). Each became ``INVx2`` of the same
threshold voltage, and no other banned cell was found.

============================================  ==================
Change                                        Count (run 9)
============================================  ==================
``INVx1_ASAP7_75t_L`` to ``INVx2_ASAP7_75t_L``    6,033
``INVx1_ASAP7_75t_SL`` to ``INVx2_ASAP7_75t_SL``  142
Swapped cells moved by the legalizer          1,590 (mean 0.22 um, at most 1.51 um)
Unchanged cells moved                         0
Slew buffers added at SS                      32
Hold buffers added at FF (10 ps margin)       152
Setup repair at SS (worst 2% of endpoints)    414 threshold swaps, 12 upsized, 1 buffer
Nets left for the router                      14,587
============================================  ==================

Timing
======

The capacitance rise costs the frozen database 33.3 ps of setup at SS: its
extracted worst slack goes from -210.6 ps on the installed kit (run 6's
sign-off) to -243.9 ps on the updated kit, its total from -148.9 to -188.6 ns,
and the pins over the slew limit at SS from 182 to 315, most of them the
crossbar's inputs from the SRAM read buses.

====================================  ==========  ===============  ==================
Updated kit, SS unless stated         Frozen      After the swap   After the repairs
====================================  ==========  ===============  ==================
Setup WNS (ps)                        -243.9      -234.6           -180.0
Setup TNS (ns)                        -188.6      -174.8           -95.6
Failing setup endpoints               1,440       1,407            1,391
Hold WNS at FF (ps)                   -2.3        -3.9             +7.9
Pins over the slew limit              315         68               31
====================================  ==========  ===============  ==================

The frozen column is extracted. The other two time the changed nets with the
placement estimate, because they are not yet routed.

Not measured
============

The ECO's detailed route does not converge. With every net's guides in place
the router reworked the whole design (2,566,264 violations at 60% of its first
iteration, stopped at 22 GB). With guides on the 14,649 nets without wires
only, it reached 1,598,555 violations at 30% of the first iteration and was
stopped at 19 GB. The likely cause is that the wires of unchanged nets now
cross the pins of the 1,590 moved cells, which the router may not touch; this
has not been tested. There is therefore no ECO GDS, final database, IR drop,
power or sign-off run, and the banned-cell count of zero is on the repaired
database before routing.
