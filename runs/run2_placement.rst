Run 2: MERGE_DEPTH 24 with setup repair at placement
====================================================

Run 2 (commit ad58d1e) placed the block with ``MERGE_DEPTH`` 24, routability
as well as timing driving global placement, and ``repair_timing`` after
``repair_design`` in the placement stage.

Synthesis gave 53,107 cells, 47,884 of them logic (buffers and ties aside). The
core came out at 291.60 x 181.44 um (aspect 1.607, starting utilization 56.3%).
Global placement still diverged, now at 17.9% overflow, and legalization
absorbed it.

Setup repair closed the placed design::

  Iter | Removed | Resized | Inserted | ... |    WNS   | Viol Endpts
     0*|       0 |       0 |        0 | ... |  -51.883 |   1016
  final|       0 |     239 |        5 | ... |   21.518 |      0
  worst slack max 21.52
  tns max 0.00

The repair mostly swapped cells to SLVT (208 of 239). The SLVT share of the
placed design is 22.4% of 55,515 cells, against the limit of 28%.

The layout picture ``run2_placed.png`` shows the units: the merger (red) fills
the south half of the spine next to the prefetch pins, the rank units (orange)
sit at mid-height between the bank groups, the contexts (green) and scheduler
(blue) north of them, and the ring and counters (cyan, olive) at the west end
of the row gap next to the ring pins. The two outer channels (G0 and G3) hold
almost no logic, so the per-bank selects of those groups sit in the row gap and
the inner channels.

Not checked in this run: overflow (the congestion estimate was not run to its
end), hold with a clock tree, shift mode.
