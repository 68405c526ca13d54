Run 12: 12 um channels, the spine's logic kept in the spine
===========================================================

Run 12 is ``make signoff`` from a clean clone at commit 15f06ae, with 8
threads. Against run 11 it changes one thing: the four bank-group channels are
12 um wide instead of 20 um, and the spine takes the 32 um they gave up
(112.5 um, from 80.5 um). The outline, pins' edges and order, RTL and every
other stage setting are run 11's.

Diagnosis
---------

Run 11's router stalled on M6 over the two SRAM columns beside the spine
(``run11_global_route.rst``). ``scripts/spine_crossings.tcl`` on run 11's
route-fix database (``excerpts/run11_spine_crossings.txt``) counts 2,215 and
2,175 signal nets across the west and east spine-side columns. Beside the
crossbar's own buses (SRAM outputs, the first return level and the request
and write buses, about 1,300 a side), about 850 on the west and 1,000 on the
east were driven by or fed logic of the spine standing in the G1 and G2
channels: 17% of the merger's cell area, 38% of the expansion engine's and
87% of the update unit's lay outside the spine. The spine's 14,777 um2 were
45% filled with cells, which is about the placer's density target of 0.60
once the one-site padding on each side of every cell is counted. The channels' own logic used 10% to 40% of their tracks on every
layer (the outer channels about 10%). The fix is a floorplan change, not a
router setting: narrower channels and a wider spine.

Results
-------

=====================================  ========  ========  ==============
Step (SS unless stated)                WNS (ps)  TNS (ps)  Hold WNS (ps)
=====================================  ========  ========  ==============
Placed (run 11: +25.7)                 +20.3     0         --
Tree                                   -32.6     --        -148.7
Hold at FF (8,534 buffers)             --        --        +14.5 (FF)
Tree repair at SS                      -64.7     -2,189    +21.7
Global route (run 11: -8.7, -17.6)     -25.9     -392      -14.8
Clock buffers moved, ties              -15.1     -98       -12.5
Hold at FF (4,311 buffers)             --        --        -5.9 (FF)
Setup repair at SS (115 Vt swaps)      +3.8      0         +37.6
=====================================  ========  ========  ==============

Global routing took 499 s (run 11: 3,835 s, 35 extra iterations) and ended
with no overflow; M6 is 28.5% used over the whole core. On the route-fix
database (``excerpts/run12_spine_crossings.txt``,
``excerpts/run12_m6_columns.txt``):

==========================================  ===============  ===============
Route-fix database                          Run 11           Run 12
==========================================  ===============  ===============
Nets across the west spine-side column      2,215            1,230
Nets across the east spine-side column      2,175            1,385
Merger cell area in the spine               82.8%            99.2%
Update unit cell area in the spine          13.0%            95.7%
M6 use over the spine-side columns          74.9% to 90.4%   38.4% to 56.5%
M6 gcells over capacity there               297 to 1,559     2 to 240
Spot over bank 9 (run 6's shorts)           104.8%           48.1%
==========================================  ===============  ===============

After the tree, the worst setup endpoint is the ``trig_ready`` register, fed
from the ``rst_n`` pin through three hold buffers that the FF repair put on
the pin and the gate that the interface rules ask for (-64.7 ps, with the
register's clock 86 ps earlier than the mean register clock that the port
budget uses); the next family is the update unit's ``write_next_bank`` to the
scheduler's grant registers (-46.3 ps). At global route the scheduler family
is the worst (-25.9 ps), and the route repair closes it with threshold-voltage
swaps alone.
