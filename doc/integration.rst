=========================
Integrating Banyoles-MPF
=========================

``mpf`` is a hard block placed once in each channel controller, twelve times
per die along the channel strip. This document lists what the chip must provide
around it. The port list, budgets and ring rules are in the interface document,
and the registers in the register map.

Clocks
======

Drive ``clk`` with the channel controller's clock at 1.176 ns and ``ring_clk``
with the ring clock at 10 ns. The two clocks need no phase or frequency
relation, because every crossing inside the block is synchronized. In scan
shift both clocks run at 10 ns.

Resets
======

Drive ``rst_n`` from a flop on ``clk`` and ``ring_rst_n`` from a flop on
``ring_clk``. Both are active low and are timed as inputs of their own clock,
so the flop and its wiring must deliver each edge within the input budget
(400 ps for ``rst_n``, 4 ns for ``ring_rst_n``). Inside the block each pin
gates its handshake outputs directly, and a reset from another clock or from a
glitching source would change those outputs next to a neighbour's sampling
edge.

At power-up the resets may assert while the clocks are stopped. Before
releasing a reset, keep it low for at least four cycles of its own clock with
that clock running. The two resets can be asserted and released in any order.

After ``rst_n`` is released the block clears its table and takes its
configuration from the ring, so ``trig_ready`` stays low for up to 260 ``clk``
edges after release. The channel controller must simply wait for it. If ``ring_rst_n`` is
released later, ``trig_ready`` waits for the ring as well.

Port budgets
============

The block is closed with 470 ps of input delay on ``trig_valid``,
``trig_addr``, ``trig_src`` and ``pf_ready``, and 530 ps of output delay on
``trig_ready`` and the ``pf_*`` outputs, against ``clk`` at the block pin. The
ring ports have 5 ns each way against ``ring_clk``. Inputs are assumed to be
driven by a ``BUFx2_ASAP7_75t_L`` and every output to see 4 fF. The channel
controller's registers on these interfaces must meet the same budgets from
their side.

Register ring
=============

The ring pins are on the west edge, centred at mid-height, from south to north
in this order: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
``ring_in_first``, ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
``ring_out_first`` and ``ring_out_data[0]`` to ``[15]``. Chain the blocks in
their order along the strip, with the ``ring_out_*`` pins of one block driving
the ``ring_in_*`` pins of the next, all on one ``ring_clk``.

Every block passes each flit on two ``ring_clk`` cycles after it arrives, so a
frame comes back to the sender two cycles per block later, plus whatever
registers the chip adds. A frame sent with hop count ``h`` is executed by the
``h``-th block after the sender. Send the four flits of a frame on
consecutive cycles, and count the hop from the sender's position in the chain.

Power and bump map
==================

The block's grid takes power from M9, and its static drop limit of 3% per
rail is judged with the block fed at bump sites over it. The chip's bump map
must place over every instance a regular array of sixteen sites in a
checkerboard of VDD and VSS, eight of each net, at the first, third, fifth and
seventh eighths of the block's width and of its height (a 4 x 4 array at about
73.6 x 45.9 um), or a denser array that contains those positions. Each site is
taken as a 16 um pad over the M9 straps of its net. The block's sign-off uses
exactly those sites as its power sources. With them the drop is 1.98% on VDD
and 2.15% on VSS (run 4's layout, 109.2 mW); with half of them, a 4 x 2 array,
it was 4.84% and 5.74%. The drop from the package to the sites belongs to the
chip's budget and adds to the block's.

Counters
========

To read the event counters, write COMMAND bit 1, read STATUS until bit 2 is 0
and bit 3 is 1, then read COUNTER0 to COUNTER7. The register map defines each
counter. Counters are cleared only by a core reset, so take differences between
snapshots.

Scan
====

The scan pins are on the north edge: ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``.
Hold ``scan_en`` at 0 in functional operation. In shift mode, drive both clocks
at 10 ns. The reset pins may be at either level during shift. The SRAMs are
not on the chains.
