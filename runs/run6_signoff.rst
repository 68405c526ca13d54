Run 6: registered write decision, bounded detailed routing, full sign-off
=========================================================================

Run 6 is ``make signoff`` from a clean clone into an empty build folder, with
8 threads, on the machine of run 5. It began at commit ef45682, whose only
change against run 5 is the RTL of the update unit: the training write
decision is a register of the pair stage (the RTL freeze section of the
specification gives the reason). Its first detailed routing was stopped at the
eleventh iteration when run 5's router was seen not to converge; the clone was
then brought to commit 02cd947, which bounds detailed routing at 15
iterations, and ``make signoff`` went on from there. No stage before detailed
routing changed between the two commits, so those stages were not rerun.

Synthesis through global route
------------------------------

=====================================  ========  ========  ==============
Step (SS unless stated)                WNS (ps)  TNS (ns)  Hold WNS (ps)
=====================================  ========  ========  ==============
Placed (run 5: -77.7, -7.2)            -28.5     -1.1      --
Tree and its repair (run 5: -102.9)    -127.5    -82.2     --
Global route (run 5: -273.0)           -316.2    -256.3    -71.1
Clock buffers moved (185)              -292.3    -213.2    -7.2
``repair_design`` (71 buffers), ties   -278.6    -198.4    -7.2
Hold at FF (4,513 buffers)             -275.8    -195.1    +33.1
Setup repair, ``repair_design``        -175.6    -90.4     +30.4
=====================================  ========  ========  ==============

Hold at FF went from -38.1 ps to +19.1 ps (at FF). The setup repair resized
773 cells (71 larger, 702 to a faster threshold voltage), inserted 24
buffers, cloned 2 cells and swapped pins on 47, and ``repair_design`` after it
found nothing to do.

The registered decision did what it was for: placement setup went from -77.7
to -28.5 ps, and the update unit's ``pair_delta_ok`` family, 164 endpoints and
the worst of run 5, is gone. The total after the tree and at global route is
worse than run 5's, all of it in the merger and in a scheduler family that
now starts at the trigger input queue. ``scripts/setup_skew.tcl`` on the
route-fix database (``excerpts/run6_setup_skew.txt``)::

   1092   -278.6    58.2     6.8   109.4  u_engine.g_rank[].u_rank/cand_addr[] -> u_merge/g_entry[].u_entry.data[]
     64   -179.0    77.5    70.4    87.2  u_engine.u_trigger_in/queue_count[] -> u_engine.u_sched/port_select[]
     28   -167.8    72.7    66.4    80.2  u_merge/g_entry[].u_entry.data[] -> u_merge/tail[]
     39   -148.4    83.9    72.6    85.6  u_merge/g_entry[].u_entry.data[] -> u_merge/out_data[]
  setup skew: 1408 of 1408 paths launch on the later clock; 124 would pass with the skew taken away

Every failing path launches on the later clock. The worst runs from a rank
unit's candidate register, clocked at 420 ps through the register tree's five
root delay buffers and five levels, to a merger entry clocked at 314 ps
through its gate, with no common clock buffer below the port: 106 ps of skew.
A small change of the netlist moved the merger's gated branches by tens of
picoseconds against the register tree, as run 5's analysis expects
(``run5_release.rst``, What the setup misses are made of). The data path has
two long broadcasts, the candidate address to the compare of every entry
(an ``XNOR2x2`` at 122.7 ps behind two ``BUFx24``) and the lane data to the
entries (an ``OA21x2`` at 127.1 ps behind a ``BUFx6f`` on 35.6 fF).

Detailed routing
----------------

The router's violations after each of its 16 iterations::

  37716 11607 9543 1001 430 326 213 175 171 137 87 83 83 55 53 53

It stopped at its bound with 53 left (33 shorts, 12 end-of-line keep-outs, 6
metal spacing, 2 cut spacing), after 1 h 41 min and a peak of 18.7 GB; the
guide-tile iterations from the eleventh on ran on one thread for about 11
minutes each. All 53 lie in one spot of about 15 x 10 um at x = 185 to
200 um, y = 115 to 125 um, 50 of them on M6: the crossbar's read buses of
banks 9 and 11 against each other and against the roots of the tree context
slots' gated clock nets (``clknet_0_...slot_clk``), for example::

  violation type: Short
    srcs: net:u_engine.u_xbar/_00364_ net:clknet_0_u_engine.u_expand\/g_context\[11\].g_slot\[2\].slot_clk
    bbox = (192.5650, 121.0880) - (192.7070, 121.1200) on Layer M6

Run 5's router (``run5_release.rst``) had the same kind left, 23 M6 shorts.
The route-fix step moves clock buffers onto their loads; those roots now sit
where the read buses turn off the SRAM column, and the repair stages reroute
without the layer adjustments of the global route. Both are candidates for
the cause; neither was tested.

The design has 1,109,719 um of wire and 1,035,433 vias. Filling placed
593,467 filler cells, and the GDS is 182 MB. The views took 125 s for the LEF,
netlist, SPEF and SDC and 60 to 75 s for each corner's Liberty model.

Sign-off
--------

``make signoff`` ended::

  SIGNOFF FAIL mpf (not signed off): 24 passed; failed: routing, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

A second full run with ``--record``, started beside it, gave the same figures
and wrote ``runs/signoff.csv``. Setup at SS misses by 210.6 ps on 1,405 of
17,606 endpoints (148.9 ns in all), worst from merger entry 4 (clocked at
519 ps) to entry 24 (347 ps); hold at FF misses by 3.1 ps on 9 scan inputs.
Clock slew at TT is 85.6 ps on 10 of 7,655 pins (run 4: 339). Signal slew is
over 320 ps on 182 pins at SS, worst 0.388 ns on the crossbar next to the
routing hot spot. Routing and LVS fail on the router's 53 violations and the
29 shorts they make. DRC, equivalence, gate-level simulation, crossings,
structure, grid, static drop and power (109.4 mW at TT) pass. The project's
scripts: scan shift passes on all chains, SLVT share 19.2% of 77,636 cells.
Every miss stands in ``signoff/pending``.
