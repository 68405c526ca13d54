Run 7: clock tree trials on run 6's placement
=============================================

Run 7 is a set of clock tree trials on run 6's scan-stitched database
(``4_1_scan.odb``, commit 02cd947), each one clock tree stage
(``flow/cts.tcl`` with one change) with 2 threads. Before the trials the 28
merger entry gates were taken out of the database and their registers put on
``clk``, as the merger's RTL now has them. Slacks are at SS with the
placement estimate and propagated clocks, before any repair. The clock
figures come from ``scripts/clock_report.tcl`` with the current constraints,
which drive ``clk`` from a ``BUFx12f``.

=====================================  ========  ========  ==================  =========
Tree                                   WNS (ps)  TNS (ns)  Registers (ps, SS)  Skew (ps)
=====================================  ========  ========  ==================  =========
Run 6 as built, 28 merger gates        -127.9    -83.9     255.8 to 374.2      118.4
a. Merger gates removed                -95.8     -58.7     278.6 to 360.5      81.9
b. As a, no delay buffers at the root  -86.5     -57.1     290.8 to 372.7      81.9
c. As a, ``-no_insertion_delay``       --        --        --                  --
d. As b, one branch for merger, rank   -138.4    -53.5     --                  --
e. As b, one gate for all 28 entries   -124.3    -118.7    --                  --
=====================================  ========  ========  ==================  =========

Trial c stopped in the tree's own net repair with ``[ERROR EST-0104]
inconsistent parasitics state``. Trial d put the 2,893 registers of the
merger and the rank units behind one buffer at their centre (152.5, 66.8 um)
before the tree was built. It did not help the paths it was for, since the
rank-to-merger family still carried 50.3 ps of skew against 55.7 ps in trial
b, and the update-to-scheduler family went from 36.8 to 84.4 ps, because the
rest of the tree was no longer balanced against that branch.

``scripts/setup_skew.tcl`` (``ESTIMATE=placement``) on trial b::

   setup skew: slow corner, 1383 failing endpoints
   endpoints    worst    skew: mean    least    most  family
      64    -86.5    36.8    33.5    40.4  u_engine.u_update/write_next_bank[] -> u_engine.u_sched/port_select[]
    1092    -65.9    55.7    43.7    65.6  u_engine.g_rank[].u_rank/cand_addr[] -> u_merge/g_entry[].u_entry.data[]
   setup skew: 1383 of 1383 paths launch on the later clock; 1100 would pass with the skew taken away

Trial e kept one of the 28 gates and put every entry's record registers
behind it, the merger's first RTL change for this run. Its 1,092 registers
then form one gated branch whose arrival differs from the free registers
around them, and the total after the tree was twice that of trial b, so the
merger's RTL has no gate on its entries.

Removing the merger gates took 32 ps off the worst slack and 25 ns off the
total, and the removal of the delay buffers 9 ps more, so both went into the
flow (the merger's RTL and ``flow/cts.tcl``). Most of the remaining skew on
the failing paths is derate: the two branches of a path part near the root,
and 5% of about 330 ps on each side is about 33 ps. The tree still misses
both of the specification's targets (350 ps insertion, 60 ps skew), and the
next full run measures it on the changed RTL.
