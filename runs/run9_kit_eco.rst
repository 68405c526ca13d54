Run 9: kit-update ECO stages on run 6's frozen database
=======================================================

Run 9 runs the ECO stages of ``flow/eco.mk`` (commits b8810f1 to 242fcc1) on a
copy of run 6's final database, with ``ECO_FROZEN_STAGE`` empty so that the
frozen flow was not rebuilt, 4 threads for the repair sessions and 6 for the
router. ``make kit`` took about a minute. ``doc/eco.rst`` gives the cells
swapped and the timing before and after; the stage lines were::

   eco: swapped INVx1_ASAP7_75t_L        -> INVx2_ASAP7_75t_L          6033
   eco: swapped INVx1_ASAP7_75t_SL       -> INVx2_ASAP7_75t_SL          142
   eco: legalized 6175 cells, moved 1590, mean move 0.218 um, largest 1.512 um
   eco: 1391 setup and 0 hold endpoints fail, 31 pins over the slew limit, 0 over the capacitance limit

Stage times were 212 s for the swap, 157 s for hold at FF and 864 s for the
repair at SS. ``scripts/banned_cells.py`` counts 6,175 banned instances in the
frozen database and fails on it, and counts none in the repaired one.

The detailed route failed twice. With every net's guides kept, the router
reworked the whole design and reached 2,566,264 violations at 60% of its first
iteration before the system stopped it at 22 GB. With guides on the nets
without wires only (commit 242fcc1), it reached 1,598,555 violations at 30% of
its first iteration at 19 GB, and was stopped to keep run 8's router, which
shared the machine, from running out of memory::

   eco: 14649 nets to route, 534600 guides of the routed nets kept aside
       Completing 30% with 1598555 violations.

A route of the unchanged frozen database in the same way had 45 violations at
40% of its first iteration, so the existing wires are kept. The difference is
the 1,590 cells that the legalizer moved by up to 1.5 um: the wires of the
nets around them, which the router may not touch, now cross their pins. The
next attempt takes the wires off every net whose route overlaps a moved
cell, or swaps in place where the wider cell fits; neither has been run.
