==========================
Banyoles-MPF register map
==========================

The register file of ``mpf`` sits in the ring domain and is reached over the
register ring, one 32-bit register per frame, by word address. The hop count of
the frame picks the block, and the interface document gives the frame format.
Bits not listed read 0, and writes to them are ignored. Reset values apply
after ``ring_rst_n``. A core reset leaves every register as it is.

Map
===

Access is RW (read and write), RO (read only) or WO (write only, reads 0 with
status 1).

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 48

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
     - WO
     - Table clear and counter snapshot
   * - 0x07
     - STATUS
     - RO
     - Core, transfer and snapshot state
   * - 0x10 to 0x17
     - COUNTER0 to COUNTER7
     - RO
     - Event counters at the last snapshot

Any other address, and a write to a RO register, gives status 3 and has no
effect. Every write to a RW register starts a configuration transfer to the
core, even when it writes the value already held. The core uses the new value
once STATUS bit 1 reads 0 in a read that follows the write's returned status.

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
     - Constant ("MPF" and version 1)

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
``threshold<d>`` and ``d`` is at most the depth limit. A threshold of 0 acts
as 1.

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
     - depth_limit
     - 3
     - Deepest candidate depth. At 0 no tree starts, and training triggers
       make only their training-only read.

TRAIN_SOURCE (0x04)
-------------------

A filter passes a trigger when ``(trig_src & mask) == (match & mask)``, so the
reset values of both filters pass every source.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [7:0]
     - train_match
     - 0
     - Source value that training accepts
   * - [15:8]
     - train_mask
     - 0
     - Source bits that the training filter compares

LOOKUP_SOURCE (0x05)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [7:0]
     - lookup_match
     - 0
     - Source value that starts a tree
   * - [15:8]
     - lookup_mask
     - 0
     - Source bits that the lookup filter compares

COMMAND (0x06)
--------------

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
     - Write 1 to copy every counter into the COUNTER registers

A write with both bits set does both. While STATUS bit 0 is 0, a COMMAND
write returns status 2 and does nothing. The status is decided when the header
arrives, and the command takes effect with flit 2.

A clear travels to the core as a flag in a configuration transfer, so it also
sets STATUS bit 1. The core stops trigger admission, lets the trees in flight
finish and then clears all 4,096 entries in 256 core cycles. Clear commands
that meet a running transfer merge into one clear that follows them, and a
clear that reaches the core while another runs is merged into it.

A snapshot command while STATUS bit 2 is 1 is not lost. The ring keeps one
snapshot pending and starts it once the running one has ended, and further
commands before that start merge into it. STATUS bit 2 stays 1 until the
pending snapshot is done.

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
     - configured
     - --
     - The core is out of reset and has taken a configuration transfer
   * - [1]
     - transfer_busy
     - 1
     - A configuration transfer is running or pending
   * - [2]
     - snapshot_busy
     - 0
     - A counter snapshot is running or pending
   * - [3]
     - snapshot_valid
     - 0
     - The COUNTER registers hold a completed snapshot

Bit 0 follows the core through a two-stage synchronizer, so it lags the core by
up to four ring cycles and keeps its value across a ring reset. Bit 1 is set
when a RW write or a clear command takes effect, by the ring's own transfer
after its reset and whenever it sees the core unconfigured. It clears when the
four-phase handshake has ended and no transfer is pending. Bit 1 therefore
reads 1 after a ring reset, because the ring pushes its reset values to the
core. Bit 3 clears when a snapshot starts and when the ring sees the core
unconfigured.

COUNTER0 to COUNTER7 (0x10 to 0x17)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [31:0]
     - count
     - 0
     - Value of the counter at the last completed snapshot

A COUNTER register reads 0 while STATUS bit 3 is 0, which includes the time
after a ring reset until the first snapshot completes. While STATUS bit 0 is 0
a read returns status 2 and data 0.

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

The counters run on ``clk`` and cannot be read across the crossing one at a
time, so you read a snapshot.

#. Write COMMAND with bit 1 set. STATUS bit 2 rises and bit 3 falls.
#. The core copies all eight counters at one ``clk`` edge and acknowledges.
#. Read STATUS until bit 2 is 0 and bit 3 is 1.
#. Read COUNTER0 to COUNTER7. The values belong to one instant and stay until
   the next snapshot.

Reading a COUNTER register has no side effect. Events reach the counters a few
cycles after they happen, so a snapshot can miss the last few cycles of
traffic. Take it while the block is idle when you need exact totals, and take
differences modulo 2^32 between two snapshots for a rate.

A snapshot that meets a core reset completes after the release with the
counters as they are then. The core copies them at its first edge out of
reset, when the reset has just cleared them, so every COUNTER register reads
0. STATUS bit 2 falls, and bit 3 ends as 1, or as 0 when the ring sees the
core unconfigured at or after the acknowledge.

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
     - none
     - No node reached hop count 0. The sender sets this code.
   * - 1
     - ok
     - The access was done
   * - 2
     - core reset
     - A COMMAND write or COUNTER read while STATUS bit 0 is 0. Nothing was
       done and read data is 0.
   * - 3
     - error
     - Unknown address, write to a RO register or invalid opcode. Nothing was
       done. Read data is 0, except that an invalid opcode leaves flits 1 and 2
       as they came.

How the map was checked
=======================

``scripts/check_register_map.py`` compares this document with ``rtl/mpf_regs.sv``
and with the register accesses of the testbench (``tb/mpf_tb.sv``). It fails on
any difference, and when it cannot find one of the RTL or testbench statements
that it reads. It compares the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Compared with
   * - Address of every register
     - The RTL's ``ADDRESS_*`` parameters and counter decode, and the
       testbench's ``REG_*`` parameters
   * - Access of every register
     - The RTL's status decode (which addresses accept a write, which a read)
       and its read multiplexer (which addresses return data)
   * - Bits of every field
     - The RTL's write decode, its read multiplexer, the STATUS word and the
       COMMAND bit decode
   * - Reset of every field
     - The RTL's reset assignments and ``BLOCK_ID``, and the reset words that
       the testbench's ``ring`` test expects at 0x00 to 0x06
   * - Writable bits of every register
     - The masks with which the testbench's ``ring`` test checks write and
       read-back
   * - Status codes
     - The RTL's ``STATUS_*`` and the testbench's ``CODE_*`` parameters

You run it from the top of the repository with ``python3
scripts/check_register_map.py``, and it passes on this document. It was seen to
fail on copies with one change each: the reset of ``threshold2`` set to 2 in
this document, the CONTROL write fields swapped in the RTL, the THRESHOLD mask
of the testbench widened to 0x7777, and the RTL's STATUS word renamed so that
the script could not find it.

The behaviour in the text (commands, snapshots, STATUS bits, status codes) was
read against ``mpf_regs.sv``, ``mpf_ring.sv`` and ``mpf_core_config.sv``, and
the counter order and events against ``mpf_counters.sv`` and the event outputs
of the units. The script does not check the text. The testbench's ``ring`` run
exercises the reset values, write and read-back of every RW register, the
status codes, hop counts, cut frames and accesses while the core is in reset.
No testbench run covers a snapshot command while a snapshot is running or a
core reset during a snapshot.
