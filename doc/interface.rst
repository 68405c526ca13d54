=======================
Banyoles-MPF interface
=======================

This document gives what you see at the ports of ``mpf``. The register map is
in its own document, and the reasons behind the rules are in the
specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 10 53

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - Core clock, 1.176 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk``
     - Core reset, active low, driven from a flop on ``clk``
   * - ``trig_valid``
     - in
     - 1
     - south
     - ``clk``
     - A trigger is offered
   * - ``trig_ready``
     - out
     - 1
     - south
     - ``clk``
     - The block can take a trigger
   * - ``trig_addr``
     - in
     - 34
     - south
     - ``clk``
     - Line address of the demand miss
   * - ``trig_src``
     - in
     - 8
     - south
     - ``clk``
     - Source tag, used only by the training and lookup filters
   * - ``pf_valid``
     - out
     - 1
     - south
     - ``clk``
     - A prefetch is offered
   * - ``pf_ready``
     - in
     - 1
     - south
     - ``clk``
     - The scheduler can take a prefetch
   * - ``pf_addr``
     - out
     - 34
     - south
     - ``clk``
     - Line address to prefetch
   * - ``pf_conf``
     - out
     - 3
     - south
     - ``clk``
     - Confidence, the lowest count on the path from the trigger (1 to 7)
   * - ``pf_depth``
     - out
     - 2
     - south
     - ``clk``
     - Tree depth, 1 to 3
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - Ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ``ring_clk``
     - Ring reset, active low, driven from a flop on ``ring_clk``
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ``ring_clk``
     - A flit is present on ``ring_in_data``
   * - ``ring_in_first``
     - in
     - 1
     - west
     - ``ring_clk``
     - The flit is the header of a frame
   * - ``ring_in_data``
     - in
     - 16
     - west
     - ``ring_clk``
     - Flit in
   * - ``ring_out_valid``
     - out
     - 1
     - west
     - ``ring_clk``
     - A flit is present on ``ring_out_data``
   * - ``ring_out_first``
     - out
     - 1
     - west
     - ``ring_clk``
     - The flit is the header of a frame, low whenever ``ring_out_valid`` is
       low
   * - ``ring_out_data``
     - out
     - 16
     - west
     - ``ring_clk``
     - Flit out, meaningless while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - north
     -
     - Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - north
     -
     - Scan chain outputs, tied low in the RTL before scan insertion

Trigger and prefetch handshakes
===============================

Both clk interfaces are valid/ready. A transfer takes place at a rising
``clk`` edge at which valid and ready are both high, and that edge is said to
sample the handshake.

* ``trig_ready`` never depends on ``trig_valid``, ``trig_addr`` or
  ``trig_src`` in the same cycle, and ``pf_valid`` never depends on
  ``pf_ready``. Both come from flops, gated by the ``rst_n`` pin.
* Once ``trig_valid`` is high, the sender must hold it and the trigger fields
  stable until the handshake.
* Once ``pf_valid`` is high, it stays high with ``pf_addr``, ``pf_conf`` and
  ``pf_depth`` stable until the handshake. The only exception is a core reset,
  which drops ``pf_valid`` at once and loses that prefetch.
* ``trig_ready`` is low while ``rst_n`` is low, until the table clear and the
  configuration transfer after a core reset are done, during a table clear and
  while no tree context is free. It may also be low for a cycle after a
  handshake. Over time the block takes one trigger every two cycles.
* ``pf_ready`` may be held low for any length of time. The block never stops
  accepting triggers because of it, and the last case under
  `Where requests meet`_ gives what happens instead.
* While ``rst_n`` is low, ``trig_ready`` and ``pf_valid`` are low through one
  gate from the pin, so no handshake completes at any edge that samples the pin
  low, even at power-up.

Each trigger gives at most ten prefetches, at depths 1 to 3. Prefetches of one
trigger leave in the order they were inserted into the merger, so each leaves
after its parent, but the branches of one tree can interleave when one waits
for a bank. Prefetches of different triggers can interleave too, and you must not
rely on any order within one depth. Without contention the first prefetch of a
trigger is sampled 9 edges after the trigger handshake (limit 10) and the last
depth-3 prefetch 22 edges after it (limit 22). The specification's latency
table gives every step.

Register ring
=============

Frames
------

The ring is a chain of nodes, one per block, that carries 16-bit flits on
``ring_clk``. There is no back-pressure. A frame is four flits on consecutive
cycles, and ``first`` is high on the first flit only.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Flit
     - Bits
     - Content
   * - 0, header
     - [15:14]
     - Opcode: 0 read, 1 write, 2 and 3 invalid
   * -
     - [13:8]
     - Hop count
   * -
     - [7:0]
     - Register word address
   * - 1
     - [15:0]
     - Data bits 15 to 0
   * - 2
     - [15:0]
     - Data bits 31 to 16
   * - 3, status
     - [1:0]
     - Status code (see the register map)
   * -
     - [15:2]
     - 0

A sender sets the status code to 0 (not executed). Every node forwards every
flit it keeps exactly two ``ring_clk`` cycles after it arrives (input register,
output register).

Hop count
---------

A header that arrives with hop count 0 passes on unchanged. Any other header
leaves with its hop count decreased by one, and the node at which it reaches 0
executes the access. A frame sent with hop count ``h`` is therefore executed by
the ``h``-th node after the sender, and a frame that comes back with status 0
found no node at that distance.

The executing node handles the frame as follows.

* A read replaces flits 1 and 2 with the register value. Every other node
  passes flits 1 to 3 unchanged.
* A write takes effect when flit 2 arrives, and flits 1 and 2 pass unchanged.
* The status flit is replaced with the node's status code.
* An unknown address or a write to a read-only register gives status 3 and has
  no effect, and a read of that kind returns data 0.
* An invalid opcode gives status 3 and has no effect. Flits 1 and 2 pass
  unchanged.
* The status of a write is decided when its header arrives, and the write
  takes effect on flit 2.

Framing recovery
----------------

A frame is cut short when ``ring_in_valid`` is low, or ``ring_in_first`` is
high, before its fourth flit. After a cut frame, and after its own reset, a
node drops every flit until one with ``first`` set. That flit may be the one
that cut the frame, and it then starts a new frame. A flit without ``first``
after the fourth flit of a frame is dropped in the same way. Dropped flits leave with
``ring_out_valid`` low. A write whose flit 2 has arrived has taken effect even
if the frame is cut afterwards. A reset of one node therefore never shifts the
framing of the nodes after it.

The node also drops the flits sampled on the first three ``ring_clk`` edges
that see ``ring_rst_n`` high, because its reset pipeline is still releasing. A
header sampled on the fourth edge or later executes normally, so you must start
a frame no earlier than four ``ring_clk`` edges after releasing the reset. The
same holds for ``trig_valid`` and ``pf_ready`` after ``rst_n``: the block sees
them only while the pin is high, so nothing is accepted or counted during a
reset.

Port timing budgets
===================

The budgets below are the delays outside the block, relative to the mean
clock arrival at the block's registers, which stands for the chip's clock at
the launching or capturing flop outside. Minimum delays are 0. Every data
input is driven by a ``BUFx2_ASAP7_75t_L``, each clock pin by a
``BUFx8_ASAP7_75t_L``, and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``trig_valid``, ``trig_addr``, ``trig_src``, ``pf_ready``
     - ``clk``
     - 470 ps
     -
   * - ``trig_ready``, ``pf_valid``, ``pf_addr``, ``pf_conf``, ``pf_depth``
     - ``clk``
     -
     - 530 ps
   * - ``rst_n``
     - ``clk``
     - 400 ps
     -
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
     - ``ring_clk``
     - 5 ns
     -
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
     - ``ring_clk``
     -
     - 5 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ns
     -

The ``rst_n`` and ``ring_rst_n`` budgets are requirements on the integrating
logic. They leave the block 211 ps from ``rst_n`` to ``trig_ready`` and
``pf_valid``, and 965 ps from ``ring_rst_n`` to ``ring_out_valid`` and
``ring_out_first``, before derate.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - What you see
   * - ``rst_n`` low
     - ``trig_ready`` and ``pf_valid`` low in the same cycle. The ring answers
       commands and counter reads with status 2 once STATUS bit 0 reads 0,
       which is at most four ``clk`` cycles and four ``ring_clk`` cycles
       after the pin falls.
   * - ``rst_n`` released
     - Counting the first edge that samples ``rst_n`` high as edge 1,
       ``trig_ready`` is high by cycle 261, so the first trigger handshake can
       be sampled at edge 261, provided the ring is out of reset. A trigger
       offered from the first cycle after release waits for it. No prefetch leaves before the first trigger.
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` and ``ring_out_first`` low in the same cycle and
       incoming flits dropped. The
       trigger and prefetch ports are not affected.
   * - ``ring_rst_n`` released
     - Counting the first edge that samples the pin high as edge 1, flits
       sampled at edges 1 to 3 are dropped with the rest of their frame, and
       the first frame whose header is sampled at edge 4 or later is handled
       normally. The core runs on the register reset values at most four ring
       cycles and four core cycles after release.

Each reset must be held for at least four cycles of its own clock with that
clock running. ``ring_rst_n`` must also be held for at least three
``ring_clk`` cycles plus five ``clk`` cycles, so that a transfer or snapshot
that it cuts has ended before the ring pushes its reset values.

Where requests meet
===================

These are the outcomes wherever two requests meet on one address or resource.
Where the order is free, every listed outcome is correct, and a testbench must
accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A lookup and a training write on the same entry
     - The scheduler never grants a lookup on the bank being written in that
       cycle. A lookup granted before the write sees the old entry and one
       granted after it sees the new entry. Since the write lands a few cycles
       after the trigger that causes it, a lookup of that entry around that
       time may see either. Order free.
   * - Two training updates to one entry
     - Both land, in trigger order, however close together the triggers are.
       This covers a trigger whose entry is the one being trained, and a
       repeated line whose update meets an earlier update of the same entry.
   * - Equal candidates in one cycle
     - Exactly one copy is kept, the first in the order depth, then port, then
       successor slot. Every other copy is dropped and counted as a
       duplicate.
   * - A candidate equal to a queued or history entry
     - Dropped and counted as a duplicate. A history entry stays valid at least
       256 and at most 512 cycles after its handshake, less if the tail reuses
       its slot first. After 512 cycles the same line can be sent again.
   * - A command write or counter read while the core is in reset
     - Status 2 and no effect, read data 0. "In reset" means STATUS bit 0 is 0,
       which holds from at most four ``clk`` cycles and four ``ring_clk``
       cycles after ``rst_n`` falls until the core has taken its first
       transfer after release.
   * - A configuration write while the core is in reset
     - Accepted with status 1. The register takes the value, and the core
       receives it in the transfer after release.
   * - A configuration change while trees are in flight
     - The core uses the new values from the cycle after it captures the
       transfer. A tree in flight can make its later decisions (thresholds,
       depth limit) with the new values, so one tree may mix old and new
       values. Order free. The write is in force in the core once STATUS bit 1
       reads 0 in a read that follows the write's returned status.
   * - A table clear against traffic
     - Admission stops, so ``trig_ready`` falls. A trigger whose handshake
       completes at the edge at which it falls is admitted before the clear.
       Trees already admitted finish on the old table, their prefetches leave
       as usual, and their pending training write lands. The held entry and the previous training trigger
       are then discarded, and the 256 rows are cleared before ``trig_ready``
       rises again. The merger's queue and history are kept. The first
       training trigger after the clear trains nothing.
   * - Clear commands that meet a running transfer or clear
     - Commands that meet a running transfer merge into one clear that
       follows them, and a clear that reaches the core while another runs is
       merged into it.
   * - A ring reset during a transfer
     - The core keeps either its previous configuration or the whole one being
       transferred, never a mix, until the ring pushes its reset values after
       release. It then runs on the reset values.
   * - A core reset during a transfer or a snapshot
     - The core takes a full transfer after release. A snapshot in progress
       completes after release with the counters as they are then.
   * - Back-pressure on ``pf_ready``
     - The queue holds its entries and ``pf_valid`` stays high with its fields
       stable. Trees keep running, and survivors that find no entry free (every
       entry queued) are dropped and counted as overflow.
