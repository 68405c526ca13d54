=========================
Integrating Banyoles-MPF
=========================

``mpf`` is a hard block of 298.566 x 187.920 um, placed once in every channel
controller and so twelve times along the channel strip of the die. Its core
starts at (2.16, 2.16) um and measures 294.246 x 183.600 um. Every pin lies on
the die boundary, signals use M1 to M7, and M8 and M9 carry only power. The
abstract blocks M1 to M9 over the block, so the chip routes around it. The port
list and handshakes are in the interface document and the registers in the
register map. This document gives what the chip must provide around each
instance.

Hand-off views
==============

``make views`` writes the views of the frozen block into
``build/flow/mpf/views``, each from the final database. ``make eco_views``
writes the views of the kit-update ECO into ``build/flow/mpf-eco/views`` with
the same names, from the updated kit's cell views and extraction rules; its
layout is ``build/flow/mpf-eco/final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``mpf.lef``
     - Abstract with pins and an obstruction over every occupied layer
   * - ``mpf.v``
     - Netlist without fill, tap and decap cells
   * - ``mpf.spef``
     - Parasitics extracted from the routed nets
   * - ``mpf.sdc``
     - Functional constraints and the clock-crossing bounds, with propagated
       clocks
   * - ``mpf_shift.sdc``
     - Scan shift constraints and the clock-crossing bounds, with propagated
       clocks
   * - ``mpf_slow.lib``, ``mpf_typical.lib``, ``mpf_fast.lib``
     - Timing models, one per corner
   * - ``build/flow/mpf/final.gds``
     - Layout, written by ``make finish`` before the views

The models are written at the three corners of the ASAP7 libraries, each in a
session of its own so that a model never mixes corners.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Model
     - Corner
     - Conditions
   * - ``mpf_slow.lib``
     - SS
     - 0.63 V, 100 C
   * - ``mpf_typical.lib``
     - TT
     - 0.70 V, 25 C
   * - ``mpf_fast.lib``
     - FF
     - 0.77 V, 0 C

Note the following about the views.

* The extraction rules of the platform hold a single RC corner, so the one
  SPEF is used for all three models.
* The SRAM has a typical view only, which every corner reads. Every arc through
  an SRAM is therefore an estimate.
* The models leave out the outside driver and load of the constraints, so you
  give each port its own at chip level.
* ``mpf.sdc`` is the functional mode and ``mpf_shift.sdc`` the scan shift
  mode, both written with the built tree.

Run 13, the release run of version 1.0, wrote every view from its final
database, which was not signed off. Run 21's final database signs off
(``SIGNOFF PASS mpf``) and run 20's ECO database too (``SIGNOFF PASS
mpf-eco``); ``make views`` and ``make eco_views`` write their views from them.
Both sets were written after the two sign-off runs (``make views`` in run
21's build folder, ``make ECO_FROZEN_STAGE= eco_views`` in run 20's), each
corner's timing model in a session of its own; they are build outputs and are
not committed, and were lost with that machine. Run 22, ``make signoff`` from
a clean checkout of commit caca401 on the machine that replaced it, wrote the
frozen block's views again from a final database whose sign-off figures equal
run 21's (``SIGNOFF PASS mpf``), one corner a session.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Pin
     - Functional
     - Shift
     - Drives
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - Core, scan chains 0 to 6
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring node and register file, scan chain 7

The two clocks need no phase or frequency relation, because every crossing
inside the block is synchronized. The block is closed with 35 ps of setup and
8 ps of hold uncertainty on both clocks and 5% on-chip variation on cells and
nets.

The constraints drive each clock pin from a ``BUFx8_ASAP7_75t_L``, the
strongest port driver that the sign-off accepts. End the chip's clock tree at
each ``clk`` and ``ring_clk`` pin in that cell placed at the pin, or in a
driver that gives no slower transition there. Run 6 and the runs before it had a
``BUFx2_ASAP7_75t_L`` on the clock pins, which gave ``clk`` 151 ps of slew and
60 ps of delay at the pin (run 4).

Every port budget counts from the clock as it arrives at the block's registers,
not at the pin. The constraints take the register whose clock arrival is
closest to the mean as the reference. Balance the chip's tree to the block's
registers with the clock tree paths of the timing models, as for any hard
macro. Run 13's sign-off measured these arrivals on its final database.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean arrival at the registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 311 ps
     - 235 ps
     - 193 ps
   * - ``ring_clk``
     - 152 ps
     - 113 ps
     - 91 ps

The registers at the ports of ``clk`` lie within 58.6 ps of the mean at SS,
46.1 ps at TT and 40.8 ps at FF (sign-off limit 58.8 ps), with the BUFx8
driver and the tree without root delay buffers (run 13). Run 6, with a BUFx2
driver and delay buffers at the root, had a mean of 413 ps at SS.

Resets
======

Drive ``rst_n`` from a flop on ``clk`` and ``ring_rst_n`` from a flop on
``ring_clk``. Both are active low and are timed as inputs of their own clock.
Inside the block each pin gates the handshakes of its domain directly
(``trig_ready``, ``pf_valid``, ``trig_valid`` and ``pf_ready`` for ``rst_n``,
``ring_in_valid``, ``ring_out_valid`` and ``ring_out_first`` for
``ring_rst_n``), so a reset from another clock or from a source that can
glitch would change those outputs next to a neighbour's sampling edge.

At power-up the resets may assert while the clocks are stopped. Release
neither reset until both have been held low for four cycles of their own clock
with that clock running, since a domain whose clock has not run keeps its
power-up state. Any later reset must be held low for at least four cycles of
its own clock with that clock running, which is 4.7 ns for ``rst_n`` and 40 ns
for ``ring_rst_n``, and ``ring_rst_n`` also for at least three ``ring_clk``
cycles plus five ``clk`` cycles, which is longer when ``clk`` runs below 500
MHz. The two resets can be asserted and released in any order.

After ``rst_n`` is released the block clears its table and takes its
configuration from the ring, so ``trig_ready`` stays low for up to 260 ``clk``
edges. If ``ring_rst_n`` is released later, ``trig_ready`` waits for the ring
as well. The channel controller only has to wait for ``trig_ready``. After
``ring_rst_n`` is released, send no header that the block would sample before
the fourth ``ring_clk`` edge with the pin high, because earlier flits are
dropped.

Port budgets
============

The budgets are the delays outside the block, counted from the clock at the
block's registers. Minimum delays are 0. Every input except the clocks is
driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF. The channel
controller's registers on these ports must meet the same budgets from their
side.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
   * - ``trig_valid``, ``trig_addr``, ``trig_src``, ``pf_ready``
     - ``clk``
     - both
     - 470 ps
     -
   * - ``trig_ready``, ``pf_valid``, ``pf_addr``, ``pf_conf``, ``pf_depth``
     - ``clk``
     - both
     -
     - 530 ps
   * - ``rst_n``
     - ``clk``
     - both
     - 400 ps
     -
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - ``ring_clk``
     - both
     - 5 ns
     -
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - ``ring_clk``
     - both
     -
     - 5 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - both
     - 4 ns
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - functional
     - 470 ps
     - 530 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - functional
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - own chain's
     - shift
     - 5 ns
     - 5 ns

The reset budgets leave the block 211 ps from ``rst_n`` to ``trig_ready`` and
``pf_valid`` and 965 ps from ``ring_rst_n`` to ``ring_out_valid``, before
derate. The path from ``rst_n`` to ``trig_ready`` is the worst output path of
run 21 at +37.6 ps at SS (run 13: +38.3 ps). Run 19 missed the input path
from ``rst_n`` to the ``trig_ready`` register by 11.4 ps at SS; run 21's port
stages closed it. The sign-off reports the input
paths only among the other setup endpoints.

Pins
====

The pins are 0.024 x 0.192 um rectangles on the die edge, placed by
``flow/pins.tcl`` on every twelfth or sixth track. The spans below are those of
run 13's abstract, the same as run 6's. Buses run from bit 0 upwards.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 20 52

   * - Edge
     - Layer
     - Pitch
     - Span
     - Pins in order
   * - South
     - M5
     - 0.576 um
     - x = 124.524 to 174.060 um
     - West to east: ``trig_valid``, ``trig_ready``, ``trig_src``,
       ``trig_addr``, ``clk``, ``rst_n``, ``pf_valid``, ``pf_ready``,
       ``pf_conf``, ``pf_depth``, ``pf_addr`` (87 pins)
   * - West
     - M4
     - 0.288 um
     - y = 88.620 to 99.276 um
     - South to north: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_first``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_first``, ``ring_out_data`` (38 pins)
   * - North
     - M5
     - 0.576 um
     - x = 144.684 to 153.900 um
     - West to east: ``scan_en``, ``scan_in``, ``scan_out`` (17 pins)
   * - East
     -
     -
     -
     - None

The south pins sit in the middle third of the width over the spine, so the
trigger and prefetch pins face the channel controller. The west pins are
centred on the mid-height gap between the SRAM rows, and the north pins on the
spine. ``VDD`` and ``VSS`` are the M9 straps, 28 of each net, 1.6 um wide at a
10.8 um pitch per net and running the core height.

Register ring
=============

Chain the blocks in their order along the strip on one ``ring_clk``, with the
``ring_out_*`` pins of one block driving the ``ring_in_*`` pins of the next.
On each block the input pins lie south of the output pins, so the ring enters
and leaves in that order. An instance mirrored about the x axis has the order
reversed.

Every block passes each flit on two ``ring_clk`` cycles after it arrives, so a
frame returns to the sender two cycles per block later, plus any registers the
chip adds. A frame sent with hop count ``h`` is executed by the ``h``-th block
after the sender. Send the four flits of a frame on consecutive cycles.

The 5 ns budgets split the ring period at each pin. On a direct connection from
one block to the next, the wire between them and the ``ring_clk`` skew between
the two instances must fit in what the two blocks leave of their 5 ns. Time the
chained path at chip level with the timing models, not with the budgets.

Power
=====

The block takes its power at bump sites over its M9 straps. The chip's bump
map must place over every instance a 4 x 4 array of sites in a checkerboard of
VDD and VSS, eight of each, at the first, third, fifth and seventh eighths of
the core width and height. The sites are 73.56 um apart across and 45.90 um
apart up, at these positions in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - y \\ x
     - 38.94 um
     - 112.50 um
     - 186.06 um
     - 259.63 um
   * - 162.81 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - 116.91 um
     - VDD
     - VSS
     - VDD
     - VSS
   * - 71.01 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25.11 um
     - VDD
     - VSS
     - VDD
     - VSS

A denser array that contains these positions also serves. Each site is taken
as a 16 um pad over the M9 straps of its net, and the block's sign-off uses
exactly these sites as ideal supplies. Half of them, a 4 x 2 array, left 4.84%
of drop on VDD and 5.74% on VSS (run 4), over the limit.

The drops of the chip and of the block add, so the static drop limit is shared
between the two levels. The block's share is the specification's limit of 3%
of the supply per rail (21 mV at 0.70 V), counted from the bump sites. The drop
from the package to the sites belongs to the chip, which must hold it within
its own limit less the block's 3%. Run 21's sign-off measured the block at
2.13% (14.9 mV) on its worse rail, with 111.2 mW from the workload at TT and
3.5 mW per SRAM, as run 13's did (run 6: 2.52%); run 20's ECO at 2.03%
(14.2 mV) with 111.5 mW. Budget the chip with the block's full 3%
rather than the measured 2.13%, because the ECO's layout may differ.

Scan
====

The block has eight scan chains, stitched by location after placement.
Chains 0 to 6 hold the ``clk`` flops and are balanced to one flop, and chain 7
holds the ``ring_clk`` flops. The SRAMs are not scanned. Each chain runs from
``scan_in[i]`` to ``scan_out[i]`` through the flops' QN outputs, so a chain of
odd length delivers its data inverted. The lengths change with every
placement, and the scan stage lists them in ``build/flow/mpf/scan_chains.txt``.
Run 13 had these.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Chain
     - Clock
     - Flops
     - ``scan_out``
   * - 0 to 6
     - ``clk``
     - 1,111 each
     - inverted
   * - 7
     - ``ring_clk``
     - 206
     - true

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. In functional
operation hold ``scan_en`` at 0. The constraints hold ``scan_en`` constant in
each mode, so no path from it is timed, and you must switch it only while both
clocks are stopped. The reset pins may be at either level during shift, since
every reset in the block is synchronous and ``scan_en`` bypasses it.

Run 13's scan shift simulation passed on all eight chains of the final
netlist, and its hold in shift mode is met at every corner (+2.4 ps at FF).
Run 6 had missed hold at FF by 3.1 ps on 9 scan inputs.

Not yet measured
================

* The ECO's layout, its static drop and timing, and its views.
* Every figure through an SRAM, which rests on the typical-only SRAM view.
* The chip's own drop from the package to the bump sites.
