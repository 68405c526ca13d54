Run 5: repair after global routing, and make signoff from a clean checkout
==========================================================================

Run 5 is the first ``make signoff`` from a clean checkout: a fresh clone of
commit 7563e6f into an empty build folder, built stage by stage with 8 threads.
Its RTL is that of commit 9d17c86, as in run 4. A first attempt at commit
b5fdb5a on an earlier machine built through the setup repair after global
routing and stopped during detailed routing when that machine was shut down;
the second attempt, on a new machine, gave the same figures to the picosecond
at every stage they share (global route -272.98 ps and -174,167.36 ps of TNS,
route-fix -219.10 ps, setup repair -139.77 ps and -81,551.29 ps), so the flow
repeats across machines at a fixed thread count. Commit 7563e6f adds one step
to the last repair stage, described below.

What run 4 left
---------------

Run 4's sign-off failed clock slew (209.7 ps at TT on 339 pins), signal slew
(543 pins at SS, worst 1.271 ns), hold (-75.1 ps at FF on 276 endpoints, 60
endpoints at SS) and setup (-275.9 ps at SS on 1,416 endpoints). Its last hold
and slew repair had run on placement estimates, and setup had not been repaired
after the tree.

Diagnosis after global routing
------------------------------

Clock slew. ``scripts/clock_net_slew.tcl`` on run 4's global-route database
listed 47 clock nets with a sink over 55 ps at TT (``excerpts/run5_clock_buffers.txt``).
Their buffers stood in a column at x = 186.9 um, just west of an SRAM column,
while their flops sat 25 to 35 um away in the channel between that group's two
SRAM columns; one such net carried 29.7 fF of wire for 14 flops, about 150 um,
because the route went around the SRAM. The buffers were already there in the
tree stage's database.

Signal slew. ``repair_design`` at global route found 43 nets over the slew
limit and fixed all but one: ``u_update/_6272_``, a buffer behind a tie cell
that holds bit 0 of the SRAM write data low and drove all sixteen SRAMs across
the core. ``repair_design`` skips constant nets.

Fixes
-----

``flow/route_fix.tcl`` (slow corner) moves each clock buffer that stands more
than 12 um from the centre of its loads' clock pins onto that centre, legalizes
and reroutes incrementally; it then runs ``repair_design`` and, last, removes
the buffers behind tie cells and gives each load a tie of its own beside its
pin. ``flow/route_hold.tcl`` repairs hold at FF with a 20 ps margin, and
``flow/route_setup.tcl`` repairs hold at SS with a 10 ps margin, then setup on
the worst tenth of the failing endpoints, two passes each, and then slew and
capacitance once more. Every change is followed by detailed placement and
incremental global routing.

Four faults of these stages were found on the way and fixed before run 5's
stages ran to the end:

* The first clock step judged a buffer against the middle of its loads'
  cells, so it moved every SRAM's buffer towards the middle of its macro, and
  the SRAM clock pins saw about 89 ps of slew at TT. Pin places now decide:
  192 buffers move, none of the SRAMs'.
* ``repair_design`` stops with EST-0104 (inconsistent parasitics state) once
  cells have been made and removed through the database in the same session,
  so the tie step ends the session.
* ``-max_iterations`` and ``-max_passes`` of ``repair_timing -setup`` did not
  bound the repair (224 and 270 iterations with bounds of 200 and 150): both
  appear to count per endpoint. ``-repair_tns 10 -max_passes 2`` bounds it.
* The setup repair left 11 pins over the 320 ps slew limit at SS (worst
  ``u_sched/place15508/A`` at 335.6 ps), on cells that it had placed. Commit
  7563e6f runs ``repair_design`` after it, which inserted 2 buffers on one net
  and left no slew or capacitance violation at SS.

Results at global route (SS unless stated)
------------------------------------------

=====================================  ========  ========  ==============
Step                                   WNS (ps)  TNS (ns)  Hold WNS (ps)
=====================================  ========  ========  ==============
Global route (as run 4)                -273.0    -174.2    -41.9
Clock buffers moved                    -219.1    -161.4    -6.6
``repair_design``, ties                -219.1    -137.1    -6.6
Hold at FF (3,989 buffers)             -226.8    -137.5    +27.4
Hold at SS                             -226.8    -137.5    +27.4
Setup repair (140 endpoints)           -139.8    -81.6     +27.4
``repair_design`` again                -139.8    -81.6     +27.4
=====================================  ========  ========  ==============

Hold at FF went from -21.8 ps to +18.8 ps (at FF) with 3,989 buffers (0.9% of
the area); SS then had no hold miss within its 10 ps margin. The setup repair
made 280 iterations on the worst 140 endpoints and a final sizing phase,
resizing 849 cells (66 larger, 783 to a faster threshold voltage), inserting
28 buffers, cloning 5 cells and swapping pins on 42::

     280* |       0 |     209 |       28 |      5 |    42 |    +0.0% | -154.479 |   -74420.1 |  -100282.9 |   1409 | u_engine.u_sched/port_select\[13\]$_SDFF_PP0_/D
    final |       0 |     849 |       28 |      5 |    42 |    +0.0% | -139.044 |   -49243.4 |   -80978.0 |   1401 | u_engine.u_sched/port_select\[40\]$_SDFF_PP0_/D

Stage times on the new machine (8 threads): synthesis 116 s, floorplan to
power grid 99 s, placement 579 s, scan stitching 30 s, tree 76 s, hold after
the tree 380 s, its repair 60 s, global route 520 s, route fix 88 s, hold at FF
358 s, the SS repair stage 989 s.

What the setup misses are made of
---------------------------------

``scripts/setup_skew.tcl`` on the route-fix database groups the 1,408 failing
endpoints by family and gives the clock skew that each carries, as the launch
clock's late arrival less the capture clock's early arrival
(``excerpts/run5_setup_skew.txt``)::

    64   -219.1    38.9    34.4    54.6  u_engine.u_update/pair_delta_ok -> u_engine.u_sched/port_select[]
   647   -171.2    93.9     7.2   144.3  u_merge/g_entry[].u_entry.data[] -> u_merge/g_entry[].u_entry.data[]
    64   -153.3    47.7    38.6    51.7  u_engine.u_update/pair_delta_ok -> u_engine.u_sched/grant[]
   445   -147.6    21.6   -10.3    75.7  u_engine.g_rank[].u_rank/cand_addr[] -> u_merge/g_entry[].u_entry.data[]
    39   -134.3   124.1    98.3   130.0  u_merge/g_entry[].u_entry.data[] -> u_merge/out_data[]
  setup skew: 1399 of 1408 paths launch on the later clock; 176 would pass with the skew taken away

The scheduler family (164 endpoints) is logic: ``pair_delta_ok`` and two
other registers of the update unit's pair stage are ANDed into the training
write's valid, which then fans out through four levels of buffers (about
210 ps) to the bank compare of every pending node and on through the grant
logic. Commit ef45682 registers that AND a cycle earlier (see the RTL freeze
section of the specification); run 6 measures it.

The merger families are mostly clock. ``scripts/gate_arrivals.tcl`` on the
same database (``excerpts/run5_merger_gates.txt``) gives the mean late
arrival at the 39 registers behind each of the 28 entry gates: 414.7 to
496.7 ps, where the merger's ungated registers arrive at about 430 ps. The
gates are fed from two halves of the tree through different chains of the
tree builder's delay buffers, and ten of them have a further delay buffer
straight in front, inserted by the builder to balance its own estimate of
their branches; after global routing those ten are among the latest. Every
entry's address is compared with every candidate, so the latest entry launches
into the earliest one. Part of every figure above is the 5% derate of each
clock path below the last common buffer (about 40 ps for a branch that splits
near the root of a 430 ps tree).

Two trials on the route-fix database, not part of the flow, bounded what a
local fix can give. Taking the clock input of the late gates past their delay
buffers made ten of them 16 to 18 ps earlier and left total negative slack
worse (-143.7 ns against -137.1 ns), since the latest entries, which launch
into every other, stayed late. Fifty buffers in front of the early gates
brought the 28 branches within 25 ps of each other (475 to 500 ps) and also
left it worse (-147.3 ns), because the entries then launch later into the
ungated merger registers and the prefetch output. A fix has to move the merger
as a whole: one branch point for its gates and registers, below which the
gated branches are balanced, and a shallower tree to cut the derated part.

Detailed routing
----------------

Detailed routing did not converge. The violations after each iteration::

  37020 11096 9778 910 222 153 139 120 105 96 63 48 47 47 31 30 30 30 26 26

The last table, in the twentieth iteration::

  Viol/Layer          M4     M6
  Metal Spacing        1      1
  Short                1     23

Run 4, on the same placement without the repair stages, reached no violation
in nine iterations. The later iterations are the router's guide-tile and
stubborn-tile passes, which ran on one thread for about 11 minutes each in
run 6, and the router ends on its own only after its 64th. The routing was
stopped there, after 1 h 45 min, so run 5 has no GDS and no sign-off run, and
its machine went to run 6. Commit 893be5c bounds the stage at 15 iterations
and leaves what remains to the sign-off routing check.

The shorts were not located, since the router writes its report only at its
end; run 6's report locates its own (``run6_signoff.rst``). One difference
between the stages of runs 4 and 5 that bears on them: the repair stages
reroute incrementally in sessions of their own, which do not set the layer
adjustments of ``flow/global_route.tcl`` (M2 0.30, M3 0.20, M5 0.20, M7
0.20), so the nets that they reroute see the full track supply of every
layer. That was not tested here.
