Run 3: MERGE_DEPTH 28, placed design at SS
==========================================

Run 3 (commit d2abba3, with the engine RTL that commit ac0157e later
recorded) set ``MERGE_DEPTH`` from a count of the current RTL at three depths,
buffers and ties aside:

=====  ==========  ===========
Depth  All cells   Logic cells
=====  ==========  ===========
24     53,091      47,884
28     55,413      49,814
32     57,369      51,586
=====  ==========  ===========

Depth 28 is the nearest to the planned 50,000, so the RTL default and the flow
use 28.

The floorplan formula gave a core of 293.06 x 183.60 um (aspect 1.596,
starting utilization 55.9%, cells 7,592 um2 and macros 22,472 um2). Global
placement diverged again and reverted at 17.7% overflow. Setup repair at
placement found 1,390 failing endpoints and closed them to 21.6 ps; detailed
placement then left 5.4 ps::

  tns max 0.00
  wns max 0.00
  worst slack max 5.40
  worst slack min 11.40

The worst path still runs from a rank unit's candidate register into a merger
entry (``u_engine.g_rank[1].u_rank/cand_addr[48]`` to
``u_merge/g_entry[20].u_entry.data[7]``). The X path (update write data to the
pins of bank 1) has 504 ps of slack and the R path 479 ps, on the typical-only
SRAM view, so both are estimates. The SLVT share is 21.6% of 58,712 cells.

The flow's own supply check failed on this run's first detailed placement with
15,092 open supply pins, all on buffers and resized cells that repair had
added; detailed placement now runs ``global_connect``, and the check then
passed with none open. The early sign-off run on the placed database passed
lock, placement (taps), sdc, constrained and exceptions in both modes.

Not checked in this run: overflow (the congestion estimate runs after these
reports), clock tree, hold at FF, shift-mode timing with stitched chains.

Picture: ``run3_placed.png`` (merger red, rank units orange, contexts green,
scheduler blue, crossbar purple, update unit brown, trigger input pink,
counters olive, ring and register file cyan, SRAMs dark grey).

The floorplan and scan check was also run on this run's database from before
scan flop replacement (``2_3_pins.odb``), as a bad input, and failed as it
should::

  check: FAIL no scan flops
  check: FAILED with 7656 failures
