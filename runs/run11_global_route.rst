Run 11: critical nets routed first
==================================

Run 11 is ``make signoff`` from a clean clone at commit a2f85be, with 8
threads. Against run 8 it routes the worst tenth of the nets first with
resistance-aware layer choice (``flow/global_route.tcl``), and it drives the
clock pins from a ``BUFx8``, the strongest port driver that sign-off accepts,
so every stage from the floorplan was rebuilt.

=====================================  ========  ========  ==============
Step (SS unless stated)                WNS (ps)  TNS (ps)  Hold WNS (ps)
=====================================  ========  ========  ==============
Placed                                 +25.7     0         --
Tree and its repair                    -7.8      -98       +16.2
Global route (run 8: -292.2, -32,473)  -8.7      -17.6     -10.1
Clock buffers moved (185, 56 in row)   -4.8      -4.8      -24.5
``repair_design``, ties                +3.7      0         -24.5
Hold at FF (4,135 buffers)             --        --        -21.3 to +14.1 (FF)
Setup repair, ``repair_design``        +5.1      0         +25.7
=====================================  ========  ========  ==============

Global routing took 35 of its 50 extra iterations and ended with no overflow.
Its worst endpoints::

   u_merge/staged_survive[3]$_SDFF_PP0_/D            1422.36 1431.07   -8.70 (VIOLATED)
   u_engine.u_sched/port_select[21]$_SDFF_PP0_/D     1401.70 1408.10   -6.40 (VIOLATED)
   u_merge/staged_duplicate[6]$_SDFF_PP0_/D          1417.54 1420.03   -2.49 (VIOLATED)

The change does what run 8's correlation pointed at: the scheduler family
that the plain route left at -292.2 ps is within a few picoseconds, and after
the route-fix step setup at SS has no failing endpoint on the global-route
estimate, and the route repair ends at +5.1 ps with hold met at both corners. In run 6 the extracted timing of the final database was about 77 ps
worse than the global-route estimate on the same netlist, so this margin is
not yet a sign-off result.

The routing problem of run 8 is unchanged. ``scripts/route_spot.tcl`` on the
route-fix database (``excerpts/run11_m6_columns.txt``) has M6 over the four
SRAM columns beside the spine at 74.9 to 90.4% (297 to 1,559 gcells over
capacity) and the spot over bank 9 at 104.8% of its tracks, as in run 8,
whose router did not converge on the same demand. Its router went 47931,
19915, 19985 and 8258 over its first four iterations (run 8: 45587, 17458,
16628, 6906), with 2,796 shorts and 1,476 end-of-line keep-outs on M6 after
the fourth, and was stopped as not converging. Run 11 therefore has no GDS
and no sign-off.
