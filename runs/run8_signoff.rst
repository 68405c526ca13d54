Run 8: two-stage merger, tree without root delay buffers, corrected wire estimate
=================================================================================

Run 8 is ``make signoff`` from a clean clone into an empty build folder, with
8 threads, on a machine shared with trial runs. It began at commit a805e59
and was restarted from the floorplan at 1fa84a1, which adds the signal wire
estimate of the global route; synthesis did not rerun. The clone was brought
to 46b401d during global routing, before the route-fix stage, so that stage
has the clock buffer rule of that commit; no stage that had already run
changed. Against run 6 it has:

* the merger's compare and insert stages, without clock gates on the entry
  records (the RTL freeze section of the specification);
* ``BUFx12f`` drivers on the clock pins and a tree with no delay buffers at
  its root (run 7);
* signal wires estimated at 40.1 ohm and 0.197 fF per um;
* clock buffers that route-fix moves across an SRAM stay in their own row.

Synthesis through global route
------------------------------

=====================================  ========  ========  ==============
Step (SS unless stated)                WNS (ps)  TNS (ns)  Hold WNS (ps)
=====================================  ========  ========  ==============
Placed (run 6: -28.5, -1.1)            +25.7     0.0       --
Tree (run 6: -127.9, -83.9)            -7.9      -0.1      -117.8
Hold at FF (8,816 buffers)             --        --        +8.2 (FF)
Tree repair at SS                      -7.8      -0.1      +16.2
Global route (run 6: -316.2, -256.3)   -292.2    -32.5     -117.2
Clock buffers moved (185, 56 in row)   -263.4    -24.2     -24.0
``repair_design``, ties                -255.4    -20.6     -24.0
Hold at FF (4,666 buffers)             --        --        -35.2 to +5.8 (FF)
Setup repair, ``repair_design``        -195.9    -14.5     +36.1
=====================================  ========  ========  ==============

The synthesis has 61,319 cells and fills 56.85% of the frozen core. Global
routing needed 30 of its 50 extra iterations to remove the overflow, where
run 6 needed few, and ended with none.

The merger is gone from the failing paths, and the total after the tree and at
global route is a tenth of run 6's. ``scripts/setup_skew.tcl`` on the global
route (``excerpts/run8_setup_skew.txt``)::

   setup skew: slow corner, 288 failing endpoints
   endpoints    worst    skew: mean    least    most  family
      64   -292.2    26.7   -21.0    33.0  u_engine.u_update/write_next_bank[] -> u_engine.u_sched/port_select[]
      64   -191.0    24.8    11.2    33.2  u_engine.u_update/write_next_bank[] -> u_engine.u_sched/grant[]
      32   -190.6    28.4    13.3    33.1  u_engine.u_update/write_next_bank[] -> u_engine.u_sched/port_addr[]
      11   -100.8   122.2   120.9   123.3  u_engine.u_expand/g_context[].g_slot[].g_deep.stored_deep -> u_engine.u_expand/root_outstanding[]
      90    -61.0   105.4    95.0   121.4  u_engine.u_expand/g_context[].g_slot[].g_deep.stored_deep -> u_engine.u_sched/older_upper[][]
       6    -41.2    60.1    40.6    76.1  u_merge/tail[] -> u_merge/staged_survive[]

Two causes remain. The scheduler's family from the update unit's write bank
carries little skew and is wire: ``scripts/parasitics_correlation.tcl`` on
the same database (``excerpts/run8_parasitics_correlation.txt``) puts the 20
worst endpoints at +28.1 ps on average with the placement estimate and
-214.5 ps with the global route, of which 207.8 ps is wire delay. Nets of the
scheduler that the estimate puts at 24 to 28 um are routed at 128 to 140 um,
mostly on M2 and M3, so the global router detoured them around congestion in
the spine, which also explains its long overflow repair. The second cause is
clock: the registers behind the tree contexts' slot gates arrive about 120 ps
after the free registers that they feed, since the tree no longer delays the
free registers to wait for the gated branches.

The clock report on the tree (``excerpts/run8_clock_tree.txt``) has the
registers of ``clk`` at 259.4 to 378.0 ps at SS with the placement estimate,
so the tree misses both of its targets (350 ps insertion, 58 ps skew).

Detailed routing
----------------

The router did not converge, and it was stopped in its eighth iteration, so
run 8 has no GDS and no sign-off. Violations after each iteration, against
run 6::

   run 8: 45587 17458 16628 6906 5757 5456 5245 5078
   run 6: 37716 11607  9543 1001  430  326  213  175

After the seventh iteration 2,684 of the 5,245 violations were on M6 (1,622
shorts and 1,062 end-of-line keep-outs). ``scripts/route_spot.tcl`` on the
route-repair database (``excerpts/run8_m6_columns.txt``) gives the cause: the
route guides fill M6 over the four SRAM columns beside the spine to 74 to 90%
(banks 6 to 9, 170 to 1,279 gcells over capacity), against 25 to 41% over the
inner columns of G0 and G3 and almost nothing over the outer ones. Global
routing had no overflow, but it took 30 extra iterations to get there, and
the incremental reroutes of the repair stages report none at all. The spot
over bank 9 that stopped run 6 is still full (4,128 of 4,104 track-gcells), so
moving the slot clock buffers across in their own row did not clear it on
this database.

The bank buses of all four groups reach the spine on M6 across those
columns. The fix belongs to the floorplan inside the fixed outline, for
example crossing the spine-side columns on more than one layer or moving the
rank units and the merger so that the buses of G1 and G2 do not all turn at
the spine edge, and it has not been tried.
