==========================
Banyoles-MPF specification
==========================

The block
=========

``mpf`` is a memory-side Markov prefetcher for one DDR5 channel. You place one
in every channel controller, and it watches that channel's demand misses. For
each miss it learns which line came next, and it keeps what it learns in a
table of 4,096 entries. When a miss arrives whose line it knows, it follows the
most likely successors up to three steps deep and sends their line addresses to
the channel scheduler as prefetches.

The block is flat, in ASAP7, and runs at 850 MHz at SS, 0.63 V and 100 C. It
contains about 50,000 standard cells and sixteen single-port SRAM macros of
256 words by 128 bits (``fakeram_256x128``). Its register ring runs on a
separate 100 MHz clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``mpf_trigger_in``
     - Trigger input register, source filters, bank hash and tree admission
   * - ``mpf_update``
     - Read-modify-write of the previous training trigger's entry
   * - ``mpf_expand``
     - Sixteen tree contexts of four node slots, child generation, depth limit
       and thresholds
   * - ``mpf_lookup_sched``
     - Grants up to four node slots a cycle on distinct banks, oldest tree
       first
   * - ``mpf_xbar``
     - Four lookup ports and the write port to the sixteen banks, and the
       four-port return path
   * - ``mpf_bank``
     - Request select of one bank and its ``mpf_sram``
   * - ``mpf_rank`` (four)
     - Tag check, ordering by count, threshold and child address
   * - ``mpf_merge``
     - Pending-request merger of ``MERGE_DEPTH`` entries and the prefetch
       output
   * - ``mpf_counters``
     - Eight 32-bit event counters in the core domain
   * - ``mpf_ring``, ``mpf_regs``
     - Ring node, register file and the crossings to the core

SRAMs, clock gates and synchronizers are used only through their wrappers
``mpf_sram``, ``mpf_clock_gate`` and ``mpf_sync``. ``MERGE_DEPTH`` is the
only size parameter of the block (see `Merger`_).

Ports
=====

The interface document lists every port with its width, edge, clock and
budget, and gives the handshake and ring rules in full. In short, the block has
these groups of ports.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Ports
     - Clock
     - Use
   * - ``clk``, ``rst_n``
     -
     - Core clock and core reset
   * - ``trig_valid``, ``trig_ready``, ``trig_addr[33:0]``, ``trig_src[7:0]``
     - ``clk``
     - Demand misses in, one line address and source tag per handshake
   * - ``pf_valid``, ``pf_ready``, ``pf_addr[33:0]``, ``pf_conf[2:0]``,
       ``pf_depth[1:0]``
     - ``clk``
     - Prefetches out, with their confidence and tree depth
   * - ``ring_clk``, ``ring_rst_n``
     -
     - Ring clock and ring reset
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - Register ring flits in and out (valid, first, 16 data bits)
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     - Scan shift

Markov table
============

Addressing
----------

The table has 4,096 direct-mapped entries in sixteen banks of 256 rows. The
34-bit line address ``a`` selects its entry as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Field
     - Bits
   * - bank
     - ``a[3:0] ^ a[7:4] ^ a[11:8] ^ a[15:12] ^ a[19:16] ^ a[23:20] ^ a[27:24]
       ^ a[31:28] ^ {2'b00, a[33:32]}``
   * - row
     - ``a[11:4]``
   * - tag
     - ``a[29:12]``, 18 bits

Because every 4-bit group of the address enters the bank hash, sequential
lines and strides of 16, 64, 256 and 4,096 lines spread over all sixteen banks.

Bank, row and tag together fix every address bit except ``a[33:30]``, which is
not stored. For each entry and tag there are therefore sixteen lines, one for
each value of ``a[33:30]`` (with ``a[3:0]`` changed to keep the bank), that find
the same entry and hit. These aliases train and read the same successors. The
successors are deltas and are added to the line being looked up, so an alias
costs prediction accuracy only and never produces an address outside the
34-bit line space.

Entry format
------------

An entry is 128 bits wide. A successor is a 27-bit field ``{delta[23:0],
count[2:0]}`` where the delta is a signed line difference and the count is a
saturating confidence from 0 to 7. A count of 0 means the successor is empty.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Content
   * - [127]
     - valid
     - 1 when the entry holds a line's successors
   * - [126:109]
     - tag
     - ``a[29:12]`` of the line that owns the entry
   * - [108:85], [84:82]
     - successor 0
     - delta, count
   * - [81:58], [57:55]
     - successor 1
     - delta, count
   * - [54:31], [30:28]
     - successor 2
     - delta, count
   * - [27:4], [3:1]
     - successor 3
     - delta, count
   * - [0]
     - spare
     - written 0

In general, successor ``i`` occupies bits ``[108-27*i : 82-27*i]``. A lookup
misses when the valid bit is 0 or the tag differs, and a missing entry has no
successors.

SRAM contents are random at power-up, so after every core reset the block
clears the table by writing zeros to rows 0 to 255 of all sixteen banks in
parallel, which takes 256 cycles. A ring command starts the same clear (see
`Table clear`_).

Training
========

Training pairs each trigger with the previous trigger that was accepted for
training. A trigger is accepted for training when ``train_enable`` is 1 and the
training source filter passes its ``trig_src``. The previous trigger is kept
while training is disabled or filtered and is discarded only by a core reset or
a table clear.

Let P be the previous training trigger and Q the new one. The delta ``d`` is
``Q - P`` taken as a 34-bit difference and read as a signed number. The update
unit then writes P's entry as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Write
   * - ``d`` is 0 or outside -2^23 to 2^23-1
     - No write, and the rejected delta is counted
   * - P's entry misses (invalid, or another tag)
     - Valid, P's tag, successor 0 = ``(d, 1)``, successors 1 to 3 all zero
   * - A successor with count above 0 has delta ``d``, count below 7
     - That count plus 1
   * - A successor with count above 0 has delta ``d``, count 7
     - All four counts shifted right by one, then that count plus 1 (so it
       becomes 4)
   * - No successor has delta ``d``
     - One of the weakest successors replaced by ``(d, 1)``

Halving can take a count of 1 to 0, which empties that successor. Its delta
bits stay in the entry but are never matched or ranked.

The weakest successors are those with the lowest count, where an empty
successor counts as 0. Ties among them are broken by one 2-bit round-robin
pointer for the whole table. The replaced successor is the first weakest one at
or after the pointer, wrapping from 3 to 0, and the pointer then moves to the
slot after the one replaced. A tag-miss reallocation and an increment leave the
pointer where it is. The pointer is 0 after a core reset and a table clear
leaves it where it is. A fixed tie rule is avoided because it lets one slot thrash
while the other three keep stale deltas forever.

In every case Q becomes the previous training trigger.

Level-1 reads and the held entry
--------------------------------

Every trigger accepted for training gets a level-1 read of its own entry. It is
the tree's first lookup when the trigger also starts a tree, and otherwise a
training-only read that takes a context but yields no candidates. The update
unit keeps the result as the held entry, so the next update needs no second
read. Level-1 reads are granted in trigger order, at most one a cycle, and the
update unit takes their results in that order.

From the edge at which a held entry is captured, every write to its bank and
row replaces it with the data written. A table clear discards both the held
entry and the previous trigger, so the first training trigger after a clear
only becomes the previous trigger. With these rules no training update is lost,
however close together or far apart the triggers are, and two updates to one
entry always land in trigger order.

The training write takes its bank for one cycle, ahead of any lookup, and the
scheduler is told the bank one cycle ahead so that it never grants a lookup
there in that cycle. The training write of a trigger never delays that
trigger's own level-1 grant.

Prefetch trees
==============

A trigger starts a tree when ``lookup_enable`` is 1, the lookup source filter
passes and the depth limit is at least 1. A tree is built from these nodes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Depth
     - Nodes
     - Source
   * - 0
     - 1
     - The trigger T
   * - 1
     - 2
     - The two strongest successors of T (S1, S2)
   * - 2
     - 4
     - The two strongest successors of S1 and of S2
   * - 3
     - 4
     - The strongest successor of each depth-2 node

A full tree therefore takes seven lookups (depths 0 to 2) and yields ten
candidates (depths 1 to 3).

The rank unit orders the successors of a hit entry by count, with ties to the
lower slot, and ignores empty ones. A child's address is its parent's address
plus the sign-extended delta, modulo 2^34. Its confidence is the lowest count
on the path from T, so a depth-1 candidate has its own count and a deeper one
the minimum over its ancestors and itself.

Three thresholds and a depth limit set from the ring decide what is kept.

* A candidate at depth ``d`` is eligible when ``d`` is at most the depth limit
  and its confidence is at least ``threshold[d]``. Only eligible candidates go
  to the merger.
* T is looked up when it starts a tree. A node at depth 1 or 2 is looked up
  when it is eligible and ``d+1`` is at most the depth limit.

A node below its threshold is neither sent nor looked up. A threshold of 0
behaves as 1 because every candidate has a count of at least 1. The merger's
decision never changes the tree, so a node dropped as a duplicate is still
expanded. The trigger's source tag plays no part beyond the two filters.

Lookup loop
===========

Every lookup, of any depth, passes through the same five stages. The stage
after A feeds back into S, which is the loop through the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - S
     - n
     - The scheduler grants a node slot and loads the port register (bank,
       row, tree, slot)
   * - X
     - n+1
     - The port register drives the SRAM pins through the request crossbar,
       and the SRAM captures at the end of the cycle
   * - R
     - n+2
     - The SRAM reads and the return path carries the word to the rank-input
       register
   * - K
     - n+3
     - Tag check, ordering by count and thresholds
   * - A
     - n+4
     - Child address add and bank hash. The child is written to its slot and
       the candidate goes to the merger

A child can be granted in cycle n+5. No bank register sits between the
crossbar and the SRAM, because one would make the loop six stages and cost
three cycles at depth 3.

The scheduler grants up to four node slots a cycle, each on a different bank,
never on the bank of that cycle's training write. The next level-1 read in
trigger order is served first, at most one a cycle, and the other ready slots
follow, oldest tree first. Level-1 reads therefore keep trigger order among
themselves without holding back the trees behind them.

Slot s of context c always uses port (c + s) mod 4, so a child lands in a fixed
slot and no port needs a 64-to-1 select. Each port picks the oldest ready node
among the even contexts and among the odd ones, takes the older of the two,
and falls back on the other when the first loses a bank clash. Two ports may
take one bank in the same cycle when they read the same row, and they then
share the read. Stage S registers only the bank, row and grant; the node's
address, confidence and depth are taken from its slot in stage X, since the
slot does not change while its lookup is in flight.

A context is freed once only depth-2 lookups of its tree remain in flight,
because their results need no slot. A table clear still waits until every
lookup has returned. The training write of the pair (P, Q) reaches the SRAM
four cycles after Q's level-1 grant, so the scheduler learns its bank from a
register one cycle ahead, and the held entry is refreshed from that write and
the two before it.

Latency
=======

Cycle k is the logic between clock edges k-1 and k, and its result is captured
at edge k. Latency is counted from the edge that samples the trigger handshake
to the edge that samples the prefetch handshake. Without contention (no other
tree in flight, distinct banks and ``pf_ready`` high) an isolated trigger runs
as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle or edge
   * - Trigger handshake
     - edge 0
   * - Hash and admission
     - cycle 1
   * - Level 1 (T) in S to A
     - cycles 2 to 6
   * - Depth-1 candidates compared in the merger
     - cycle 7
   * - Depth-1 survivors inserted and loaded into the output register
     - cycle 8
   * - Depth-1 prefetch handshakes
     - edges 9 and 10
   * - Level 2 (S1, S2) in S to A
     - cycles 7 to 11
   * - Depth-2 prefetch handshakes
     - edges 14 to 17
   * - Level 3 (four depth-2 nodes) in S to A
     - cycles 12 to 16
   * - Depth-3 candidates compared and inserted
     - cycles 17 and 18
   * - Depth-3 prefetch handshakes
     - edges 19 to 22

The first prefetch falls at edge 9 against a limit of 10, and the last
depth-3 prefetch at edge 22, which is the limit. The lookup loop is not
affected by the merger, so every lookup keeps its cycle, and only the
insert and the prefetch handshakes fall one cycle later than they did with a
single-cycle merger (edges 8 and 21). The insert stage loads an empty output
register directly, so ``pf_valid`` rises in the cycle after the insert. A
stage added to the loop would cost three cycles at depth 3, and one more
register between the merger and the output would cost one, so neither fits
within the limit.

Throughput
==========

The block sustains one trigger every two cycles with a full tree and its
training update. The banks then see 3.5 lookups and 0.5 writes a cycle, which
is 87.5% of the four lookup ports and a quarter of the sixteen banks' cycles.
The prefetch output takes up to one prefetch a cycle.

A tree keeps every pending lookup in the four node slots of its own context.
T uses slot 0, S1 and S2 use slots 0 and 2, the children of S1 use slots 0 and
1, and the children of S2 use slots 2 and 3. A trigger is admitted only when a
context is free, and after that the tree never needs space anywhere else. A
trigger accepted for training but not for a tree still takes a context for its
training-only read, so the bank budget holds. A trigger that passes neither
filter takes no context and is only counted.

The scheduler cannot deadlock, for these reasons.

* A tree needs only its own slots, so no tree waits for another to free space.
* The merger never stalls a tree. Survivors beyond its insert width or beyond a
  full queue are dropped and counted, so ``pf_ready`` cannot hold a lookup back.
* The training write blocks a bank for one cycle, and there is at most one per
  trigger, so a bank is never blocked in two cycles running. The oldest tree's
  ready slot wins its bank in any cycle without a write there and is granted
  within two cycles.

Every tree therefore finishes in bounded time and frees its context.

The context count comes from the queueing model ``model/schedule_model.py``
(seed 1, 3,000 full trees of seven lookups). The table gives cycles per
trigger with triggers offered every two cycles.

=========================  =====  =====  =====  =====
Level-1 rule, stream       10     12     14     16
=========================  =====  =====  =====  =====
in order, first, random    2.08   2.00   2.00   2.00
in order, first, strided   2.04   2.00   2.00   2.00
in order at age, random    2.35   2.30   2.30   2.30
no order, random           2.32   2.09   2.00   2.00
=========================  =====  =====  =====  =====

Level-1 reads that keep trigger order only at their own tree's age priority
hold every later tree back, so the level-1 read is served first. With triggers
offered every cycle the same model reaches 1.75 cycles per trigger with 16
contexts, which is the bound of four ports for seven lookups. The block has 16
contexts. The sustained rate of the RTL, with strided streams included, is
measured by the testbench's workload run.

Merger
======

The merger is a circular buffer of ``MERGE_DEPTH`` entries, each holding a line
address with its confidence and depth. Entries between the head and the tail
are queued and leave in order, one a cycle, on ``pf_ready``. An entry that has
left stays valid as history.

The merger has two stages, compare and insert, one cycle each. Each cycle
the rank units offer up to eight candidates (two per port), and the compare
stage checks every candidate against every valid entry, against the staged
survivors of the cycle before and against the other candidates.

* A candidate equal to a valid entry, queued or history, is dropped as a
  duplicate. So is a candidate equal to a staged survivor that the insert
  stage is writing.
* Of equal candidates in one cycle, only the first in the order depth, port,
  successor slot survives, and the others are duplicates.

The stage register holds all eight candidate records with their survive bits.
In the next cycle the insert stage inserts up to four staged survivors at the
tail into entries that are not queued, lower depth first, then port, then
slot. Survivors beyond four, or beyond the entries free, are dropped as
overflow.

A history entry becomes invalid 256 to 512 cycles after its handshake, and
earlier if the tail reuses its slot. Expiry is driven by a free-running 8-bit
epoch counter and a 2-bit age in every entry. Without it a loop of misses that
repeats would find its lines in history forever and never be prefetched again.

The output register always holds the head entry. When it is empty or its entry
is being taken, it loads the next queued entry, or if none, the first survivor
that the insert stage writes in that cycle.

Duplicates and overflow are held for a cycle after the insert stage before
they are counted, to keep the adders off the insert path.

Staged survivors
----------------

A staged survivor is written only at the end of the insert stage, so the
compare stage must see it in the meantime. The candidates are therefore also
compared with the four slot records that the insert stage is writing. A
staged survivor that overflows has no slot, so its line stays free to be
offered again. An unused slot is masked, because its zero record would
otherwise match line 0.

These 32 comparators take their slot inputs after ranking and the slot mux,
later than the entry records. Comparing the eight staged records instead
would put every input on a flop but takes 64 comparators. Synthesized that
way (``make synth`` on commit 5fbc674), the block had 62,372 cells, which
fill 57.2% of the frozen core and stop the floorplan stage at its limit of
57%. That limit applies to the synthesized cells before scan flops replace the
plain ones, the figure from which the outline was derived, so the margin of
0.1 point does not shrink when the scan cells grow each flop by 0.073 um2. With the slot records it has 61,319 cells and fills 56.9% (commit
901dbf2). By run 4's cell delays the slot records settle about 480 ps after the
clock edge and their compare ends about 700 ps after it, which is an estimate
until a placed run times it.

For the same reason each entry is compared as it will be at the end of the
cycle. An entry that the insert stage is overwriting no longer matches, and
neither does a history entry that expires at this cycle's epoch tick. The
epoch counter resets to 255, so every tick falls one cycle later than with a
single-cycle merger. The stage register's survive and drop bits and the held
drop counts reset with the merger, so no survivor staged before a reset is
written after it. With these rules the merger issues the same prefetches and
counts the same duplicates and overflow as a single-cycle merger with
``pf_ready`` taken a cycle later, each one cycle later. With the queue full
the two can differ, because a survivor takes the slots that are free in its
insert cycle: a slot freed by the handshake at the end of its compare cycle
is open to it, and a survivor of the next cycle then overflows.

The stages are split at the survive bits because that is where the single
merger cycle of run 4 divided about evenly. Its worst path after clock tree
synthesis, from entry 18's age through the entry compare, the survive bits,
ranking, slot selection and the lane mux to entry 5's record, was 1,043 ps of
data path at SS against the 1,176 ps period. Its data reached the select
unit after about 445 ps and spent 598 ps from there to the entry.
Ranking in the compare stage would have let the stage register hold only the
four selected records and halved the staged comparators, but it would have
kept about 780 ps of run 4's path, up to the slot selects, in the compare
stage.

``MERGE_DEPTH`` is 28. The range of 24 to 48 was allowed, and the depth was
set from the first synthesis to the one nearest 50,000 logic cells (run 3 in
the run records: 47,884 at 24, 49,814 at 28, 51,586 at 32). Throughput does not
depend on it, because the merger never stalls a tree.

Configuration and counters
==========================

The register file lives in the ring domain and holds the enables, the three
thresholds, the depth limit and the two source filters (see the register map).
A source filter passes when ``(src & mask) == (match & mask)``.

The core keeps its own copy of the configuration. It is loaded from a transfer
register in the ring domain through a four-phase request and acknowledge
handshake, with the request and acknowledge each crossing a two-stage
``mpf_sync``. The transfer register holds every core-visible field and a clear
flag, is loaded only when a transfer starts and is held stable while the
request is high. The core captures it when it sees the request high and its
own acknowledge low, and then raises the acknowledge. A transfer starts after
every configuration write, whenever the ring sees the core unconfigured and no
transfer running, and after a ring reset. A write during a transfer sets a
pending flag and another transfer follows. The ring raises a request only while
it sees the acknowledge low.

A new configuration is used from the cycle after the core captures it. Trees in
flight at that moment can make their later decisions with the new values.

Every crossing goes through ``mpf_sync`` or is a data bus held stable under a
synchronized handshake, and every path between the two clock domains is held
to 1.176 ns. The data of a crossing therefore settles before the synchronized
request or acknowledge can act on it.

A level crossing a two-stage synchronizer is seen by the receiving logic at
most three receiving edges after it changes (one edge to sample it, which may
resolve late, then two stages), and the logic acts on it at the next edge. One
crossing and its action thus take at most four cycles of the receiving clock.
The core has the data at most one ring cycle and four core cycles after a
transfer starts, and a full four-phase transfer takes at most eight ring cycles
and eight core cycles (about 89 ns).

Counters are read through a snapshot on the same kind of handshake in the
other direction, and the register map describes it.

Table clear
-----------

A clear from the ring reaches the core as a set clear flag in a transfer. The
flag is set in the transfer register when a transfer starts after one or more
clear commands, so clear commands that meet a running transfer merge into one
clear that follows all of them. A flag is used rather than a toggle because a
toggle would need a reset value in the unreset transfer register, and two
clears written during one transfer would cancel. The core then stops admitting
triggers, lets the trees in flight finish and the pending training write land,
discards the held entry and the previous trigger and writes the 256 rows.
The merger's queue and history are kept. ``trig_ready`` rises again when the
clear is done. A clear received while
another runs is merged into it, since the table is already being cleared and no
trigger has been admitted in between. The first transfer after a core reset
ignores the flag, because the reset clears the table anyway. A clear still
waiting behind a running transfer is discarded by a ring reset.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - Core domain, scan chains 0 to 6
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Ring node and register file, scan chain 7

The two clocks are asynchronous to each other. Setup uncertainty is 35 ps and
hold uncertainty 8 ps on both. In ``func`` mode ``scan_en`` is 0. In ``shift``
mode ``scan_en`` is 1 and both clocks run at 10 ns.

Resets
======

Driving the resets
------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low. When its clock runs, each edge of ``rst_n`` must come from a flop
on ``clk`` and each edge of ``ring_rst_n`` from a flop on ``ring_clk``, and the
pins are timed as inputs of their own clock. At power-up they may assert while
the clocks are stopped.

Each pin enters its domain through a three-stage reset pipeline
(``mpf_sync`` with three stages, ``u_core_reset_sync`` and
``u_ring_reset_sync``). The pipeline output is the synchronous, active-high
reset of every other flop of the domain, because no ASAP7 scan flop has an
asynchronous reset. The block has no asynchronous reset anywhere.

To stop traffic at once, four outputs are also gated by the pin itself.
``trig_ready`` and ``pf_valid`` are ANDed with ``rst_n``, and
``ring_out_valid`` and ``ring_out_first`` with ``ring_rst_n``. No handshake can then complete while a
pin is low, including at power-up with random flop contents. These gates are
ordinary timed paths from an input pin to an output pin, with no exception.
Because the pins come from flops on their own clock, the gated outputs change
just after a clock edge, like every other output on that clock, and a running
neighbour samples them safely.

Minimum length
--------------

Each reset must be held low for at least four cycles of its own clock with that
clock running, which is 4.7 ns for ``rst_n`` and 40 ns for ``ring_rst_n``.
``ring_rst_n`` must also be held low for at least three ``ring_clk`` cycles plus
five ``clk`` cycles, which matters only when ``clk`` is slow. A handshake that
the ring reset cuts then ends before the ring starts its push (see `Ring reset
alone`_). Number the edges from the first that samples the pin low as edge 1. The three
pipeline stages pass the reset on at edges 1 to 3, and every other flop takes
its reset at edge 4.

A longer reset clears nothing more. The table clear and the configuration
transfer run after release, and a handshake between the domains that a reset
cuts is recovered without help, because each side is reset by its own domain
and the other side's state machine is defined for that reset in every phase.

Core reset alone
----------------

A reset of the core domain alone returns the core to its reset state while the
ring keeps running.

* Trees, the merger queue and history, the held entry, the previous trigger,
  the round-robin pointer and the counters are cleared, and the table contents
  are lost.
* The core drops its configuration. ``core_configured`` falls at edge 4 and the
  ring sees it at most three ring edges later. From then on the ring answers
  commands and counter reads with status 2 and no effect. It still accepts
  configuration writes and keeps every register value.
* After release the core clears the table and takes a full configuration
  transfer. ``trig_ready`` stays low until both are done.

Number the edges from the first that samples ``rst_n`` high as edge 1. The
pipeline releases the logic at edge 4, the clear writes the 256 rows at edges
4 to 259, and ``trig_ready``, which is a register, loads 1 at edge 260 at the
latest. The first trigger handshake can therefore be sampled at edge 261.

The configuration transfer runs during the clear. Its worst case is a
transfer that the core acknowledged just before the reset. The ring can see
that acknowledge and drop its request (up to four ring cycles), must then see
the acknowledge low (up to four more), starts a new transfer (one ring cycle),
and the core captures it (up to four core cycles). That is at most nine ring
cycles and four core cycles, about 95 ns or 81 core cycles, counted from the
assertion of the pin, so the transfer ends well inside the clear. The work
after release thus takes at most N = 256 cycles. With three pipeline edges, one
edge to load ``trig_ready`` and one to sample the handshake, the first trigger
can follow 3 + 256 + 1 + 1 = 261 edges after release.

Ring reset alone
----------------

A reset of the ring domain alone returns the register file to its reset values
while the core keeps running.

* Flits inside the node are dropped and ``ring_out_valid`` is low.
* The core keeps running on its last configuration. ``trig_ready`` is not
  affected.
* A snapshot in progress is abandoned, and the snapshot copy in the ring domain
  reads 0 with STATUS bit 3 clear.
* After release the node drops every flit until one with ``first`` set, and the
  ring pushes its reset values to the core in a full transfer, so the registers
  always describe what the core does.

Number the edges from the first that samples ``ring_rst_n`` high as edge 1.
Flits sampled at edges 1 to 3 are dropped with the rest of their frame, and the
first frame whose header is sampled at edge 4 or later is handled normally. The
push starts at ring edge 4, and the core runs on the reset values at most four
ring cycles and four core cycles (about 45 ns) after release. Any transfer or
snapshot cut by the reset has ended before the push starts. Its request fell at
edge 4 of the reset, the core sees the fall within three ``clk`` edges and drops
its acknowledge at the fourth, and the acknowledge takes up to three more ring
edges to reach the ring. The minimum length of ``ring_rst_n`` covers that
chain, so the ring never takes an old acknowledge for the push's.

Both resets
-----------

When both domains are reset, together or overlapping in any order, every
register and every core state returns to reset values. The ring pushes its
reset values when it is released, and the core captures them once it is
released too. ``trig_ready`` loads 1 no later than the later of edge 260 after the
``rst_n`` release and four ring cycles and five core cycles after the
``ring_rst_n`` release, because the core captures the push within four core
cycles and loads ``trig_ready`` at the next edge.

Scan and clock gating
=====================

The block has full scan. The flow turns every flop into an ``SDFHx*`` cell
after the floorplan and stitches eight chains by location after global
placement. Chains 0 to 6 are on ``clk`` and balanced to within one flop of
each other, and chain 7 holds the ring domain on ``ring_clk``. No chain ends on
the first stage of a synchronizer. Until scan insertion ``scan_out`` is tied
low in the RTL. The SRAMs are not scanned.

Shift works whatever the reset pins do, because every reset is synchronous and
sits in the functional data path that ``scan_en`` bypasses.

Clock gates are ``mpf_clock_gate`` instances (``ICGx1_ASAP7_75t_L``) on the
tree contexts, the update unit's write-data register, the counters and the
register file. Their scan enable is
``scan_en``, so every gated clock runs during shift.

A gate's enable is checked against the gate's own clock, which arrives earlier
than the registers' because the gated branch below it is shallow, so an enable
must settle early in the cycle. On run 1's placement a merger entry's exact
write as a gate enable missed by 180 ps after the tree.

The merger's entry records have no gate. Up to run 6 each entry had a gate of
its own, opened for the four entries after the tail whenever a candidate was
valid. The tree builder could not balance those 28 small gated branches
against the free registers. In run 5 their registers' mean clock arrivals
spread from 414.7 to 496.7 ps at SS, against about 430 ps for the merger's
ungated registers, and every failing setup path launched on the later clock.
One gate for all 28 records left a single gated branch of 1,092 flops, and on
run 6's placement that tree ended at -124.3 ps and -118.7 ns against -86.5 ps
and -57.1 ns with no gate (run 7 in the run records). Gates also saved little,
because the merger writes often under traffic (the bench's workload run on
this RTL stages 10,576 survivors in about 11,000 cycles). The cost is that
all 1,092 flops see the clock in every cycle, instead of the 156 flops of four
entries. That is about 1 mW at TT, against 109.2 mW for the workload in run 4.
The figure is an estimate from the Liberty clock pin of ``SDFHx1_ASAP7_75t_L``
at TT, about 0.6 fJ of internal energy a cycle and 0.24 fJ to charge its
0.49 fF at 0.7 V, with as much again for the leaf wiring and buffers.

Clock trees
-----------

The tree's share of the 1,176 ps period sets its insertion and skew targets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure for ``clk``
     - Target
     - Derivation
   * - Insertion delay at SS, pin to any register
     - 350 ps
     - Two registers whose clocks part at the root lose 10% of the branch
       length to the 5% derate, so 350 ps costs 35 ps, 3% of the period and
       as much as the setup uncertainty
   * - Skew at SS, latest less earliest register
     - 58 ps
     - 5% of the period (58.8 ps), the bound that sign-off sets for the
       port registers
   * - Slew at the registers' clock pins at TT
     - 60 ps
     - The sign-off limit for ASAP7, judged at the typical corner

Both trees are built from ``BUFx12f_ASAP7_75t_L`` after scan stitching, with
clock wires estimated on M5, where they are routed, rather than at the
platform's default resistance. Leaf clusters hold up to 20 sinks within
30 um. Each clock gate drives its own small tree. The tree builder adds no
delay buffers at the root of the register tree: on run 6's placement it put
six of them (about 120 ps) there to wait for the gated branches, so that
every path between two registers carried them unshared. The merger's
registers have no gates of their own (see `Scan and clock gating`_), because
per-entry gates made 28 small gated branches that arrived up to 80 ps apart
from the free registers around them.

The clock pins are driven by the chip's clock tree, which ends in a
``BUFx8_ASAP7_75t_L`` at each pin, the strongest port driver that sign-off
accepts, and the constraints say so. Run 8 was built with a
``BUFx12f_ASAP7_75t_L`` there, which sign-off refuses. Run 4's
constraints put the data pins' ``BUFx2`` on them too, which gave ``clk``
151 ps of slew and 60 ps of delay at the pin.

On run 6's placement, built with these settings and the merger gates
removed (run 7 in the run records), the registers of ``clk`` arrive at 290.8
to 372.7 ps at SS with the placement estimate, a skew of 81.9 ps, against
255.8 to 374.2 ps (118.4 ps) for run 6's own tree. Run 8's tree on the
two-stage merger has them at 259.4 to 378.0 ps (118.6 ps). Neither target is
met yet. Without the root delay buffers, the registers behind the tree
contexts' slot gates arrive about 120 ps after the free registers that they
feed, which is run 8's second setup family after global routing.

The SRAM clock pins are taken off ``clk`` before the tree is built, because the
tree builder would otherwise give them a macro tree of their own that arrives
well before the registers. After the tree, each SRAM gets its own x12 buffer
3 um from its clock pin, driven from the nearest net one level above the
register leaves, so the SRAMs are clocked at the depth of the registers and no
leaf net carries a long wire to a macro.

After global routing, each clock buffer that stands more than 12 um from the
centre of its loads is moved back to that centre and legalized. The clock tree
stage had left the buffers of many gated branches beside an SRAM column, 25 to
35 um from their flops in the channel between the columns, and their nets then
detoured around the SRAMs and broke the 60 ps clock slew limit.

Release 1.1 (commit caca401) ends the tree stage there. Since commit 488b1ba
the tree stage goes on to balance the tree of ``clk``:

1. The delay buffers that the builder leaves in the tree of ``clk`` despite
   ``-delay_buffer_derate 0`` (21 on the frozen placement) are taken out,
   their loads joined to their input nets.
2. Each buffer that drives a register, a clock gate or an SRAM and stands
   more than 12 um from the centre of its loads is moved onto that centre,
   in passes until none moves, and the buffers are legalized. The same rule
   runs after global routing, which then finds little to move; the buffers
   of the upper levels stay where the builder put them. Made only after
   global routing, these moves undid run 24's balanced tree (43.3 ps of
   spread before them, 81.2 ps after).
3. Top-down from the root, whole ``BUFx4f_ASAP7_75t_L`` cells are added at
   the clock input of each node (buffer or gate) whose earliest register
   arrives more than 35 ps before the tree's latest, as many as its own
   latest register allows; registers hung directly beside child nodes get a
   chain of their own. Three passes, then legalization.

The balance reads clock wires at 0.025 kohm/um and 0.21 fF/um, fitted to run
22's routed tree, on which M5's values read the long branches' registers
about 15 ps earlier, relative to the short ones, than extraction does (run
24 in the run records). On the frozen placement the balanced tree reads
329.2 to 362.9 ps with that estimate, which the fit puts at about 312 to
347 ps once routed. Run 25 read 280.8 to 328.4 ps extracted after the
detailed route (47.6 ps of skew).

On the routed database the route ECO gives a second buffer to each clock net
on which a register, a clock gate or an SRAM clock pin sees a slower edge
than 50 ps at TT (sign-off's limit there is 60 ps at the registers), and
leaves alone nets whose slow sinks are all buffers, since commit 20072a8.
Before it, run 25's route ECO split 13 nets of buffers only, the two under
the root's first buffers among them; the split buffers left the places that
the balance had timed, and the final database read 275.6 to 343.2 ps:
insertion within the target, 67.6 ps of skew over it. Run 26, with the
change, reads 281.7 to 330.0 ps on its final database: 330.0 ps of
insertion and 48.3 ps of skew. Run 30, the repaired RTL of commit 73a5bb2,
reads 252.0 to 295.2 ps on its signed-off final database: 295.2 ps of
insertion and 43.2 ps of skew.

The port budgets are referenced to the mean clock arrival at the registers
once the tree is built, so the constraints are read again after it.
``scripts/clock_report.tcl`` reports insertion delay and spread at the port
registers, the SRAMs and all registers, at both corners, on a routed
database from its own extraction. Run 21's final database reads 256.2 to
369.9 ps at SS extracted (113.7 ps of skew), where the registers behind the
tree contexts' slot gates arrive last; until commit 03ee8f5 the report read
a global-route estimate, which gave the same database 69.5 ps. Sign-off's
bound on the port registers, 5% of the period from their mean, is met (50.1
ps in run 21).

Floorplan
=========

Outline
-------

The core outline is a 1.6:1 rectangle, width to height, fixed at RTL freeze
from the first synthesis at a starting utilization of 56%, counting standard
cells and macros over the core area.

::

   A_macros = 16 x 16.72 um x 84 um = 22,472 um2
   A_core   = (A_cells + A_macros) / 0.56
   W        = sqrt(1.6 x A_core)
   H        = W / 1.6

The macro arrangement below sets a lower bound on both sides.

::

   H >= 2 x 84 um + 12 um gap              = 180 um
   W >= 4 x (2 x 16.72 um + 20 um) + 70 um = 283.8 um   (plan; 12 um channels from run 12)

The planned outline was about 288 x 180 um (51,840 um2). At that size the
macros fill 43% of the core, and 56% leaves about 6,560 um2 for standard cells.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL
(run 4): 7,828.5 um2 of cells and 22,471.7 um2 of macros give a core area of
54,107 um2 at 56%. The height is snapped to 2.16 um, a whole number of rows and
of M4 tracks, so that SRAMs flush with both edges keep their pins on track,
and the width to the 0.054 um site.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core
     - 294.246 x 183.600 um (aspect 1.603, starting utilization 56.1%)
   * - Die
     - 298.566 x 187.920 um, with 2.16 um for pins on every side
   * - Core origin
     - (2.16, 2.16) um

The floorplan stage uses these figures and stops when the synthesized cells
and macros no longer fill 55% to 57% of the core. 56% is the high end for a
block with this many macros, chosen because the block is repeated twelve times
in the channel strip.

SRAM columns, channels and spine
--------------------------------

The sixteen SRAMs (16.72 x 84 um, every pin on one long edge, on M4) stand in
eight columns of two, flush with the north and south core edges, with a 12 um
gap at mid-height. Columns face each other in pairs across a 12 um channel,
with the west column of a pair mirrored (``MY``) and the east one in ``R0``, so
both face their channel. Each pair of columns forms a bank group of four. G0
and G1 sit in the west half and G2 and G3 in the east half, with a 112.5 um
spine running the full height between G1 and G2.

The plan had 20 um channels and a 70 um spine (80.5 um with the SRAMs' actual
16.72 um width). Up to run 11 the placer filled that spine to its density
target and spread about a sixth of the merger and a third of the expansion
engine into the channels of G1 and G2, and most of the update unit beside
them. Their nets back to the spine crossed the two spine-side SRAM columns,
where M6 is the only horizontal signal layer: 2,215 and 2,175 nets crossed
them in run 11, M6 over those columns stood at 75% to 90% of its tracks, and
the detailed router did not converge in runs 8 and 11
(``scripts/spine_crossings.tcl`` and ``scripts/route_spot.tcl`` on run 11's
route-fix database). The channels' own logic used 10% to 40% of their tracks,
so from run 12 the channels are 12 um and the spine takes the 32 um they gave
up. The outline does not change.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - Channel (four)
     - The group's per-bank request select, hold buffering at the SRAM inputs
       and the first 4:1 level of the return path for each lookup port
   * - Spine, south to north
     - Trigger input and prefetch output next to their pins, update unit,
       scheduler and contexts, the four rank units at the height of the group
       buses, the merger
   * - Mid-height gap, west end
     - Ring node and register file, next to the ring pins

The longest path from a bank to a rank unit is then about 120 um, and the
request path from the spine to the farthest SRAM pins about 175 um. The return
buses cross the columns on M5 to M7.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - South
     - ``clk``, ``rst_n``, ``trig_*`` and ``pf_*`` in the middle third, over
       the foot of the spine. Trigger pins take the west half of that span and
       prefetch pins the east half, with ``clk`` and ``rst_n`` between them.
   * - West
     - Centred on the mid-height gap, from south to north: ``ring_clk``,
       ``ring_rst_n``, ``ring_in_valid``, ``ring_in_first``,
       ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``, ``ring_out_first``,
       ``ring_out_data[0]`` to ``[15]``
   * - North
     - ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, over the spine
   * - East
     - None

The trigger and prefetch pins face the channel controller, and the ring pins
follow the ring order along the channel strip.

Power grid and static drop
--------------------------

Signals route on up to M7, and M8 and M9 carry only power. The grid has M1
rails along the rows, M5 and M6 straps, and M8 and M9 straps joined to M6
through stacked vias. M5 straps run over each SRAM column to reach its M4 power
pins.

Static drop is judged at 3.5 mW per SRAM with the block fed at bump sites on
M9, which are the power sources of the sign-off run, not at every strap. The
SRAMs alone draw 16 x 3.5 mW = 56 mW, about 80 mA at the nominal 0.7 V, and the
limit of 3% per rail is 21 mV. With M8 and M9 at about 0.35 ohm a square, one
site per net at the core centre gives about 24 mV and one at the south edge
about 54 mV (estimates), so a single site fails on SRAM current alone. The
block is therefore fed from a regular array of sites. On run 4's layout, with
109.2 mW from the workload, a 4 x 2 checkerboard of VDD and VSS sites (four per
net) left 4.84% on VDD and 5.74% on VSS at the corner SRAMs, and a 4 x 4
checkerboard (eight per net, about 73.6 x 45.9 um apart) leaves 1.98% and
2.15%. The sign-off run uses the 4 x 4 array, and the chip's bump map must
provide at least this array over every instance of the block, as the
integration notes state. The drop from the package to these sites is the
chip's own share of its budget.

Size and timing budget
======================

The plan estimated 46,000 cells at ``MERGE_DEPTH`` 32. The synthesis of run 3
counted the units at ``MERGE_DEPTH`` 28, with the flow's hierarchical synthesis
(cells include buffers).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Plan estimate
     - Run 3
   * - Merger (entries, compares, select, output)
     - 20,000
     - 18,611
   * - Contexts (``mpf_expand``) and scheduler
     - 9,000
     - 14,785
   * - Crossbar, return path, bank request select
     - 6,000
     - 6,472
   * - Rank units (four)
     - 4,000
     - 6,325
   * - Update unit
     - 2,500
     - 3,541
   * - Trigger input, counters, ring, register file and top
     - 4,500
     - 5,679
   * - Total
     - 46,000
     - 55,413 (49,814 without buffers and ties)

The contexts and scheduler came out larger than planned, because each port
picks between the oldest even and the oldest odd context and keeps the other as
a fallback when it loses a bank clash. Without the fallback, strided streams
fell short of one trigger every two cycles.

The timing budget of one stage at SS follows from the clock.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Figure
   * - Clock period
     - 1,176 ps
   * - Setup uncertainty
     - 35 ps
   * - On-chip variation
     - 5% on cells and nets
   * - Left for logic in a stage
     - about 1,000 ps
   * - SRAM clock to output, setup, hold (typical view)
     - 218 ps, 50 ps, 50 ps, with a 10% derate (estimate)
   * - Request path X, spine to farthest SRAM pins
     - about 175 um, about 420 ps at worst (estimate)
   * - Return path R, bank to rank-input register
     - about 120 um after the SRAM read (estimate)
   * - Trigger input pin to input register
     - 1,176 - 470 - 35 = 671 ps before derate
   * - Clock to prefetch output pin
     - 1,176 - 530 - 35 = 611 ps before derate
   * - ``rst_n`` pin to ``trig_ready`` and ``pf_valid`` pins
     - 1,176 - 400 - 530 - 35 = 211 ps before derate

The planned hot paths are the request path (X), the return path (R), the merger
compare and insert, and the scheduler grant. At FF a scan flop's clock to
output is about 50 ps against an SRAM hold of 50 ps plus 8 ps of uncertainty,
so each of the 2,208 SRAM input pins (16 x 138) needs hold delay. The hold
buffering sits in the channels next to the SRAM pins, and the write data is
not held for a second cycle, so no multicycle hold is used. The number of hold
cells is reported by the clock tree run.

Logic density in the channels and spine stays low enough for cells to be
upsized in place by the kit-update ECO within the same outline.

RTL freeze
==========

The RTL is frozen at the state of commit 9d17c86, the last change of the
first full pass, which opened the merger entry gates on an early superset of
the write after the first clock tree. The outline above was fixed from that
RTL's synthesis. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and is listed here with that
reason. Changes since the freeze:

* Commit ef45682, ``mpf_update``: the training write decision is a register
  of the pair stage (``pair_write``, loaded with ``issued & have_previous &
  difference_ok``) in place of the AND of ``pair_valid``,
  ``pair_has_previous`` and ``pair_delta_ok`` after it. Reason: run 5's
  timing after global routing and its repair (a report of the route-repair
  stage), whose worst setup paths, 164 endpoints at -219 ps after the
  route-fix step, ran from ``pair_delta_ok`` through that AND and a 64-load
  buffer tree into the scheduler's bank mask. The function is the same a
  cycle earlier, so the cycle behaviour does not change; the testbench,
  coverage, mutants and the four-state reset check pass on it. The outline
  stays as fixed.
* Commits 5fbc674, 901dbf2 and 5f025ad, ``mpf_merge``, ``mpf_merge_entry`` and
  ``mpf_merge_select``: the merger is split into a compare stage and an insert
  stage (see `Merger`_), and its 28 entry clock gates are removed.
  Reason: run 6's sign-off, whose setup at SS missed by 210.6 ps. At global
  routing the 1,092 failing endpoints from the rank units' ``cand_addr`` to
  the merger entries' records reached -278.6 ps with at most 109.4 ps of clock
  skew, and the merger cone alone was 1,043 ps of data path at SS, about 170
  ps too long before any skew. Prefetches and drop counts are those of the
  single-cycle merger one cycle later, so the latency becomes 9 and 22 cycles.
  The testbench, coverage, mutants and the four-state reset check pass on it.
  The synthesis has 61,319 cells against run 6's 57,892 and fills 56.9% of the
  core, so the outline stays as fixed.

Estimates and open points
=========================

These figures are estimates until a run measures them.

* Every figure that rests on the typical-only SRAM view, which are the SRAM
  timing, the X and R path delays, and the hold need at the SRAM inputs.
* The static drop with two sites per net, measured by the static drop check.
* The context count from the queueing model, checked by the workload run.
* The clock power that the merger's ungated entry records cost, and the time at
  which the compare with the insert stage's slot records ends.
