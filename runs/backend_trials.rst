Back-end trials on run 1's placement
====================================

While the back-end stages were written, they were tried on a copy of run 1's
placed database (``MERGE_DEPTH`` 32). None of these results is a sign-off
figure, and the stages have not yet run on run 3.

Scan stitching put the 7,838 flops into eight chains: chains 0 and 1 of 1,091
flops, chains 2 to 6 of 1,090 and chain 7 of 206 on ``ring_clk``. The first
attempt ended a chain on the first stage of a synchronizer and the stage
stopped with an error, as it should; the order was fixed. ``scan_en`` was one
unbuffered net of 7,947 pins, because the functional constraints hold it at 0
and ``repair_design`` skips a constant net. The stitching stage lifts that case
and buffers it (557 buffers). The scan shift simulation of the stitched
netlist passed all eight chains and failed, as intended, with one scan input
tied to 0 (57 of 128 bits wrong on chain 0).

The first clock tree left setup at -283 ps and hold at -212 ps. The worst
endpoint was the enable of a merger entry's clock gate: the tree builder put
the gates on a shallow tree (clock at 210 ps at SS) while the launching rank
flops sat on the deep register tree (392 ps), so the enable lost about 180 ps.
Hanging each SRAM on the nearest register leaf gave clock wires of up to
106 um and SRAM clock arrivals spread over 126 ps. ``repair_timing`` made no
progress past its first iteration in 20 minutes and was stopped.

==============================  =====  =====  ======  ======
Clock arrival at SS (ps)        min    max    mean    spread
==============================  =====  =====  ======  ======
Port registers, clk             330    373    359     29
SRAM clock pins                 366    574    449     126
All registers, clk              300    428    361     67
All registers, ring_clk         147    160    154     7
==============================  =====  =====  ======  ======

A trial global route with 0.25 adjustment on every layer overflowed by 11,897
(M4 7,589, M6 2,694, M2 1,609), all between x = 80 and 120 um and x = 180 and
220 um over the full height: the inner columns of G1 and G2 and the edges of
the spine. M7 was 5% used. The global route stage now uses M2 0.30, M3 0.20,
M4 0.05, M5 0.20, M6 0 and M7 0.20; its run with these settings still had
overflow after the first pass and was stopped.

Next steps: drive each merger entry's clock gate from an early superset of its
write (a registered candidate-valid and the tail position) and keep the exact
write as a data enable, give each SRAM pair its own clock buffer in its
channel at the register tree's depth, and relieve the horizontal layers at
the inner columns (a taller row gap or soft blockages at the channel mouths).
