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

Detailed routing
----------------

The router converged, against run 8's and run 11's stalls on the same
netlist with 20 um channels::

   iteration   0       1      2     3     4    5    6    7    8 .. 10   11 .. 14
   run 12      36,446  9,986  8,652 760   147  70   50   50   3         2
   run 11      47,931  19,915 19,985 8,258 (stopped)

It took 3,719 s for 15 iterations with a peak of 17.0 GB, and left two
violations, both in the mid-height gap beside the east spine-side column::

   Metal Spacing  u_engine.u_expand/g_context[1].g_slot[3].u_slot_gate.enable and VDD, M4,
                  (207.800, 96.360) - (207.904, 96.378)
   Short          u_engine.node_conf[99] and net15416, M2,
                  (207.715, 98.118) - (207.779, 98.136)

Run 12's stages from global routing on ran alone for the first four
iterations and beside run 13's early stages after that. The run was stopped
in its views stage: run 13, a clean clone of commit 9822657 whose frozen
stages have the same content, rebuilt the same databases (the tree database
is byte-identical) and continues to sign-off, and the route ECO that now
follows the detailed route (commit d3fdc0e) was tried on run 12's routed
database.

Route ECO trials on run 12's routed database
--------------------------------------------

The routed-database ECO (``make route_eco``) was tried on run 12's detailed
route, with the run's clone brought to the ECO's commits; no stage before it
changed. Its extracted timing at FF had one hold endpoint at -10.9 ps and 6
pins over the slew limit; at SS, -35.0 ps on 11 endpoints and 53 pins over
the slew limit, which is within 10 ps of run 13's sign-off (-25.1 ps, 10
endpoints, 53 pins).

* Hold at FF with a 10 ps margin changed 41 cells and touched 85 nets, with
  the 3 nets of the router's two violations added. The incremental global
  route of those nets stopped with GRT-0116 (congestion) although the full
  global route had none; it now may end with overflow (commit 8f88136).
* The reroute of the 86 nets then stopped with DRT-1231, a pin without an
  access point, on the scan enable pin of a flop whose net no repair touched,
  and on a second attempt on another flop's D pin. Rerouting the nets of
  the 407 cells beside the changed ones as well (858 more nets) did not
  change the first stop. The router's ``-no_pin_access`` option, which would
  reuse the saved access points, ended in an assertion. Each stop costs about
  six minutes; ``flow/route_eco_route.sh`` retries up to six times with each
  such pin's net rerouted, and has not yet been seen to finish (its third
  attempt was ended by the system for memory, with run 13 on the machine).
* A second trial repairs slew and setup at SS on the hold database without a
  reroute in between (125 cells changed, 286 nets touched; 0 setup, hold and
  slew misses on the estimate of the changed nets) and then takes the wires
  off every signal net and routes the whole block again along its guides, as
  the kit-update ECO does.
