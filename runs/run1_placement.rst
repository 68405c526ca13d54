Run 1: first placement at MERGE_DEPTH 32
========================================

The first synthesis of the whole block was carried through floorplan, macro
placement, pins, scan flop replacement, taps, power grid and placement, with the
engine RTL as it stood at that time and ``MERGE_DEPTH`` 32.

Synthesis gave 61,079 cells. The floorplan formula sized the core at
295.97 x 185.76 um (aspect 1.593, starting utilization 55.8%), which left a
spine of 82.2 um and a row gap of 17.8 um. Global placement diverged and
reverted to its snapshot at 20.8% overflow::

  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
  [WARNING GPL-0999] Revert to iter:  398 overflow: 0.208 HPWL: 925582634

Placed timing at SS, with placement parasitics and ideal clocks, missed by
128 ps. Every failing endpoint started at a rank unit's candidate register and
ended in the merger::

  start unit -> end unit                   worst ps  endpoints
  u_engine.g_rank[2].u_rank -> u_merge       -128.2       1311
  u_engine.g_rank[1].u_rank -> u_merge        -95.0        136

The path runs from ``cand_addr`` through a buffer tree of fanout 10 into the
XNOR and OR4 compare tree, the survivor select and the entry write mux. No
``repair_timing`` had run: the placement stage only repaired slew and
capacitance. The X path (update write data to the pins of bank 1) had 533 ps of
slack and the R path 553 ps, both on the typical-only SRAM view, so both are
estimates.

The congestion estimate of the report stage (global route with overflow
allowed) had not finished its extra iterations after an hour and was stopped, so
this run has no overflow figure.

The pin-to-port gate of the core reset (second review case 3) is an ordinary
timed path: ``rst_n`` with its 400 ps budget reaches ``trig_ready`` with 44 ps of
setup slack against the 530 ps output budget (``excerpts/run1_reset_path.txt``),
and ``ring_rst_n`` reaches ``ring_out_valid`` with 879 ps.

Fixes taken into run 2: ``MERGE_DEPTH`` 24 as the first count suggested (the
depth was later set from a count at three depths, see run 3), setup repair in
the placement stage, and routability-driven global placement because of the
divergence.

Excerpts: ``excerpts/run1_placed_timing.txt`` and ``excerpts/run1_floorplan.txt``.
