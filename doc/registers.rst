==========================
Banyoles-MPF register map
==========================

You reach the registers of ``mpf`` over the register ring, one 32-bit register
per frame, by word address. Bits not listed read 0, and writes to them are
ignored. Reset values apply after ``ring_rst_n``. A core reset leaves every
register as it is.

Map
===

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Address
     - Name
     - Access
     - Use
   * - 0x00
     - ID
     - RO
     - Block identity
   * - 0x01
     - CONTROL
     - RW
     - Training and lookup enables
   * - 0x02
     - THRESHOLD
     - RW
     - Confidence thresholds by depth
   * - 0x03
     - DEPTH_LIMIT
     - RW
     - Deepest tree level
   * - 0x04
     - TRAIN_SOURCE
     - RW
     - Training source filter
   * - 0x05
     - LOOKUP_SOURCE
     - RW
     - Lookup source filter
   * - 0x06
     - COMMAND
     - WO, reads 0
     - Table clear and counter snapshot
   * - 0x07
     - STATUS
     - RO
     - Core and crossing state
   * - 0x10 to 0x17
     - COUNTER0 to COUNTER7
     - RO
     - Event counters from the last snapshot

Any other address gives status 3. Every write to a RW register starts a
configuration transfer to the core.

Registers
=========

ID (0x00)
---------

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [31:0]
     - id
     - 0x4D504601
     - Constant

CONTROL (0x01)
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - train_enable
     - 1
     - Triggers that pass the training filter are trained
   * - [1]
     - lookup_enable
     - 1
     - Triggers that pass the lookup filter start a tree

THRESHOLD (0x02)
----------------

A candidate at depth ``d`` is eligible when its confidence is at least
``threshold[d]`` and ``d`` is at most the depth limit.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [2:0]
     - threshold1
     - 1
     - Lowest confidence at depth 1
   * - [6:4]
     - threshold2
     - 1
     - Lowest confidence at depth 2
   * - [10:8]
     - threshold3
     - 1
     - Lowest confidence at depth 3

DEPTH_LIMIT (0x03)
------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [1:0]
     - limit
     - 3
     - Deepest candidate depth. At 0 no tree starts, and training triggers
       make only their training-only read.

TRAIN_SOURCE (0x04) and LOOKUP_SOURCE (0x05)
--------------------------------------------

A filter passes a trigger when ``(trig_src & mask) == (match & mask)``, so the
reset values pass every source.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [7:0]
     - match
     - 0
     - Source value to match
   * - [15:8]
     - mask
     - 0
     - Source bits that are compared

COMMAND (0x06)
--------------

A read returns 0 with status 1. A write with both bits set does both.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - clear
     - 0
     - Write 1 to clear the Markov table
   * - [1]
     - snapshot
     - 0
     - Write 1 to copy every counter into the snapshot

While STATUS bit 0 is 0, a COMMAND write returns status 2 and does nothing. A
clear stops trigger admission, lets the trees in flight finish and then clears
all 4,096 entries in 256 core cycles. Clear commands that meet a running
transfer or clear merge into one clear after the last of them. A snapshot
command while STATUS bit 2 is 1 is ignored and returns status 1.

STATUS (0x07)
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - core_configured
     - 0
     - The core is out of reset and has taken a configuration transfer
       (synchronized, so it lags the core by up to four ring cycles)
   * - [1]
     - transfer_busy
     - 1
     - A configuration transfer is running or pending
   * - [2]
     - snapshot_busy
     - 0
     - A counter snapshot is running
   * - [3]
     - snapshot_valid
     - 0
     - The counter registers hold a completed snapshot

Bit 1 is set by every RW write (and by a clear command) at the moment the
write takes effect, and by the ring's own transfers after its reset and
whenever it sees the core unconfigured. It clears when the four-phase
handshake has ended and no transfer is pending. Bit 1 reads 1 after reset
because the ring pushes its reset values. A configuration write is therefore
in force in the core once bit 1 reads 0 in a read that follows the write's
returned status.

COUNTER0 to COUNTER7 (0x10 to 0x17)
-----------------------------------

Each register returns the value of its counter at the last completed snapshot,
or 0 if none has completed since the ring reset. While STATUS bit 0 is 0 a read
returns status 2 and data 0. STATUS bit 3 clears when the ring sees the core
unconfigured. A snapshot requested while the core is in reset is acknowledged
without a copy, so the registers keep the previous snapshot.

Counters
========

The counters are 32 bits wide, live in the core domain and wrap. Only a core
reset clears them. A snapshot, a table clear or a ring reset leaves them
counting.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Counter
     - Counts
   * - 0
     - Triggers accepted, one per trigger handshake, whatever the filters do
   * - 1
     - Training writes, including tag-miss reallocations, not clear writes
   * - 2
     - Tree lookups granted, seven for a full tree, not training-only reads
       and not clear writes
   * - 3
     - Prefetches sent, one per prefetch handshake
   * - 4
     - Candidates dropped as duplicates, of a valid merger entry or of an
       earlier candidate in the same cycle
   * - 5
     - Candidates dropped as overflow
   * - 6
     - Deltas not recorded because they are 0 or outside -2^23 to 2^23-1
   * - 7
     - Lookups that missed the tag (invalid entry or another tag), training-only
       reads included

Several events can be counted in one cycle (up to four lookups, for example).

Reading the counters
====================

The counters run on ``clk`` and cannot be read across the crossing one by one,
so you read a snapshot.

#. Write COMMAND with bit 1 set. STATUS bit 2 rises and bit 3 falls.
#. The core copies all eight counters at one ``clk`` edge and acknowledges.
#. Read STATUS until bit 2 is 0 and bit 3 is 1.
#. Read COUNTER0 to COUNTER7. The values belong to one instant and stay until
   the next snapshot.

Reading a counter register has no side effect. Events reach the counters a few
cycles after they happen, so a snapshot can miss the last few cycles of
traffic. Take it while the block is idle when you need exact totals, and take
differences modulo 2^32 between two snapshots for a rate.

Status codes
============

The executing node writes one of these codes into the status flit.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Code
     - Name
     - Meaning
   * - 0
     - not executed
     - No node reached hop count 0. The sender sets this code.
   * - 1
     - ok
     - The access was done
   * - 2
     - core in reset
     - A COMMAND write or COUNTER read while STATUS bit 0 is 0. Nothing was
       done and read data is 0.
   * - 3
     - error
     - Unknown address, write to a read-only register or invalid opcode.
       Nothing was done. Read data is 0, except that an invalid opcode leaves
       flits 1 and 2 as they came.
