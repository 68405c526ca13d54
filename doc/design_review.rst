===========================
Banyoles-MPF design review
===========================

The plan was checked against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every finding
below was shown with a failing case, and the plan was changed as stated. Tests
are named by their testbench run (``+test=NAME``), and flow checks by their
run.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the lookup filter passing only source 0x01 and training passing
       all, two triggers from source 0x02 are trained without any read of the
       first one's entry, so its successors are lost or another line's entry
       is written over it.
     - high
     - Every trigger accepted for training gets a level-1 read, as a
       training-only read in a context when it starts no tree.
     - ``training``, with the filters disagreeing and with lookup off
   * - R2
     - With a reset pin low, ``trig_ready``, ``pf_valid`` and
       ``ring_out_valid`` stay live until the reset pipeline acts, so
       handshakes complete during reset and ``pf_valid`` can be high with a
       random address at power-up.
     - high
     - The three outputs are gated by their reset pin, on a timed path (see
       the second review, case 3).
     - ``reset_core``, ``reset_ring``, ``reset_both``, checking that no
       handshake completes at an edge that samples a pin low
   * - R3
     - After the depth limit is set to 1 and a threshold to 5, a core reset
       alone puts the core back on its defaults, and it sends depth-3
       prefetches while the registers still read 1 and 5. A ring reset alone
       gives the mirror case.
     - high
     - After a core reset the core takes a full configuration transfer before
       ``trig_ready`` rises. After a ring reset the ring pushes its reset
       values to the core.
     - ``reset_core``, ``reset_ring``, comparing behaviour with register
       read-back after a configuration change
   * - R4
     - A node reset during flits 2 to 4 of back-to-back frames takes a data
       flit for a header after release, can execute it (a clear, for
       example) and stays out of frame, as do the nodes after it.
     - high
     - A ``first`` bit marks the header, and a node drops flits until the next
       ``first`` after its reset or a cut frame.
     - ``reset_ring`` with a reset in every flit of a frame, then a full
       access, and ``ring``
   * - R5
     - With a bank hash of only three address groups, a 16-line stride puts
       every trigger, node and training write on bank 0 and allows one
       trigger every four to eight cycles.
     - high
     - The bank is the XOR of every 4-bit group of the line address, with row
       ``a[11:4]`` and tag ``a[29:12]``.
     - ``workload``, including strides of 16, 64, 256 and 4,096 lines at one
       trigger every two cycles
   * - R6
     - When two trees offer the same line in one cycle, at depth 2 on port 0
       and at depth 1 on port 1, a rule of "lower depth or lower port" drops
       each copy against the other and the line is lost.
     - high
     - Of equal candidates, only the first in the order depth, port,
       successor slot survives.
     - ``merger``, one line from two trees in one cycle gives exactly one
       prefetch
   * - R7
     - An entry full of count-1 successors, followed in turn by ``a+1`` and
       ``a+2``, has slot 3 replaced every time under a fixed tie rule, so
       neither delta grows and the stale ones keep ranking first.
     - high
     - A round-robin pointer breaks ties among the weakest successors.
     - ``training``, the sequence learns both deltas and ranks them first
   * - R8
     - The held entry of a line read twice before its first update lands is
       written back without that update when the next trigger arrives much
       later, and a clear between the read and the update writes pre-clear
       successors back.
     - high
     - From the edge the held entry is captured, every write to its row
       replaces it, and a clear discards it with the previous trigger.
     - ``training``, both cases checked against the reference model
   * - R9
     - The plan did not fix the edge at which a prefetch counts as taken, and
       one reading gives 9 and 22 cycles with no margin.
     - medium
     - Cycle k ends at edge k, latency runs from handshake to handshake, and
       the stage table gives edges 8 and 21.
     - ``latency``, printing both figures against 10 and 22
   * - R10
     - Bank input registers in the channels make the lookup loop six stages,
       and the last depth-3 prefetch lands at edge 24 or later.
     - high
     - The port registers drive the SRAM pins through the crossbar, about
       175 um and 420 ps at worst, with no register between.
     - ``latency``, and placed timing of the request path at SS in the timing
       run
   * - R11
     - At FF a scan flop's clock to output of about 50 ps is short of the
       SRAM's 50 ps hold plus 8 ps of uncertainty, on all 2,208 SRAM input
       pins.
     - medium
     - Hold buffering is planned in the channels next to the SRAM pins.
     - FF hold after clock tree synthesis, with the hold cell count, in the
       clock tree run
   * - R12
     - Fed from one bump site per net at the core centre, the SRAM current
       alone (about 80 mA) gives about 24 mV of static drop against a limit
       of 21 mV, and 54 mV from a site at the south edge.
     - high
     - A regular array of sites, stated as a requirement on the chip's bump
       map. Run 4 showed four sites per net (4.84% and 5.74%) to be too few,
       so the array is a 4 x 4 checkerboard, eight sites per net.
     - Static drop check with those sites as power sources: 1.98% on VDD and
       2.15% on VSS on run 4's layout

Second review
=============

The changed plan was reviewed again and three more faults were shown. Each was
upheld and fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Merger history that never expires keeps every line of a loop of misses
       that repeats, so after its first pass the loop is never prefetched
       again.
     - high
     - A history entry expires 256 to 512 cycles after its handshake.
     - ``merger``, and the ``history`` case of ``cases``
   * - 2
     - When level-1 reads are granted out of trigger order, a later trigger's
       result can replace the held entry before the earlier trigger's update
       is made, and that update writes back the wrong entry.
     - high
     - Level-1 reads are granted in trigger order, at most one a cycle, and
       the update unit takes their results in that order. The next level-1
       read is served ahead of every other slot, because at its tree's age
       priority the queueing model fell to 2.30 cycles per trigger.
     - ``training``, the ``held_entry`` case of ``cases``, ``workload``
       (1.801 cycles per trigger)
   * - 3
     - Gating the handshake outputs with an asynchronous reset pin lets them
       change at any time, including next to a clock edge of a neighbour that
       is still running, which then samples a changing ``trig_ready`` or
       ``pf_valid``.
     - high
     - Each reset pin must be driven from a flop on its own clock, and the
       paths from the pins through the gates to the ports are timed against
       port budgets (``rst_n`` 400 ps, ``ring_rst_n`` 4 ns) instead of being
       excepted.
     - Placed timing of run 1 (``rst_n`` to ``trig_ready`` met by 44 ps),
       ``reset_core``, ``reset_ring``, ``reset_both``

After the RTL freeze
====================

Run 6's timing led to one more change, made after the RTL freeze and listed
with it in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The merger's insert cone, from an entry's age through the entry
       compare, the survive bits, ranking, slot selection and the lane mux to
       another entry's record, is 1,043 ps of data path at SS against the
       1,176 ps period, and in run 6 the 1,092 endpoints from the rank units'
       candidates to the entry records miss setup by up to 278.6 ps at global
       routing. Registering the survivors to split that cone lets a candidate
       equal to a survivor staged in the cycle before find no entry yet, so
       the line is prefetched twice, and a candidate equal to a staged
       survivor that overflows must still be kept.
     - high
     - The merger compares and inserts in two stages, and the compare stage
       also checks the candidates against the slot records that the insert
       stage is writing. The entry records have no clock gate.
     - ``merger``, with copies staged in the cycle before in both orders, a
       copy of an overflowed survivor, equal copies with the queue full, line
       0 beside unused slots and the output register loaded from the insert
       stage; ``latency`` (9 and 22 cycles)

Review of the two-stage merger
==============================

The changed plan of the merger (its sections on latency, the merger, and scan
and clock gating) was checked against the requirements in a separate review
that read neither the RTL nor the testbench. Six faults were shown, none of
high severity.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan rests the slot-record compare on 56.9% against the
       floorplan limit of 57%, but scan flops replace the plain ones after
       the floorplan and grow each by 0.073 um2, so the placed design is
       fuller than the figure.
     - medium
     - The specification states that the limit applies to the synthesized
       cells, the figure from which the outline was derived. The placed
       utilization is reported by sign-off.
     - Floorplan stage of every run; sign-off ``placement``
   * - M2
     - The plan gave the reset of the epoch counter only. With the stage
       register left unreset, a survivor staged at the reset edge would be
       written into the cleared merger and issued, and held drop counts would
       reach the cleared counters.
     - medium
     - The stage register's survive and drop bits and the held drop counts
       reset with the merger (the RTL already did so), and the specification
       says so.
     - ``reset_core``, ``reset_both``, four-state reset check
   * - M3
     - "The same prefetches one cycle later" fails with a full queue: with
       ``pf_ready`` high at one edge only, a single-cycle merger drops the
       survivor of that cycle and inserts the next one, while the two-stage
       merger inserts the first and drops the next.
     - low
     - The specification states the equivalence with ``pf_ready`` taken a
       cycle later and gives the full-queue outcome directly.
     - ``merger`` (equal copies with the queue full), ``backpressure``
   * - M4
     - The skew target of 60 ps was above the 58.8 ps bound it was derived
       from.
     - low
     - The target is 58 ps.
     - Clock report of each run
   * - M5
     - The clock slew row stood under a heading at SS while the limit is
       judged at TT.
     - low
     - Each row names its corner.
     - Sign-off ``clocks``
   * - M6
     - Run 4's path figures did not add up (524 ps plus 598 ps against a
       1,043 ps data path).
     - low
     - The split point is given as about 445 ps into the data path.
     - None; the conclusion does not change

The review also noted, outside the changed sections, that with a trigger
every two cycles the level-3 lookups of one tree and the level-1 lookup of a
tree accepted ten cycles later fall in the same cycle, five lookups for four
ports, so the sustained rate rests on the lookup arbitration. The
specification's throughput section covers it with the scheduler model and the
bench's workload run (1.801 cycles per trigger).

Findings from run 6's sign-off
==============================

Run 6's reports were read class by class after its sign-off. Each finding
below has a run that tested it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The merger's insert cone was 1,043 ps of data path at SS, and its
       1,092 endpoints reached -278.6 ps at global routing.
     - high
     - Compare and insert stages (R13, M1 to M6).
     - Run 8: no merger family left over -54 ps at global routing
   * - C2
     - The clock tree was deep, with six root delay buffers on the register
       tree and 28 small gated merger branches that arrived up to 80 ps
       apart; the clock pins had a ``BUFx2`` driver.
     - high
     - No gates on the merger records, no root delay buffers, ``BUFx8`` on
       the clock pins, targets of 350 ps and 58 ps in the specification,
       checked by ``scripts/clock_report.tcl``.
     - Run 7 trials; run 8's tree (378.0 ps, 118.6 ps); run 13's final tree
       219.2 ps and 60.3 ps, skew still 2.3 ps over; run 17's, after the
       route ECO's clock split, 220.9 ps and 67.8 ps; run 19's, with the
       split's new cut, 220.9 ps and 69.5 ps. Those final-database figures
       read a global-route estimate that had lost many routes; extracted
       (commit 03ee8f5), run 21's final tree has 369.9 ps and 113.7 ps, the
       slot registers behind the tree contexts' gates arriving last. Both
       targets are open (``runs/run21_port_stages.rst``); sign-off's
       port-register bound is met (50.1 ps against 58.8). Run 22's clean
       rebuild reads the same. Run 23's trials balance the tree after the
       builder (its delay buffers out, whole buffers at early subtrees): 35.4
       to 36.1 ps with the placement estimate against 87.6, not extracted and
       not in the flow (``runs/run23_clock_balance.rst``). Run 24 put the
       balance in the tree stage (commit 378263b): 43.3 ps at global route,
       but route repair's clock buffer moves undid it, and extracted after the
       detailed route the tree read 273.0 to 365.2 ps (92.3 ps); stopped
       without sign-off. Commit 488b1ba makes those moves in the tree stage
       before the balance; run 25 reads 328.4 ps and 47.6 ps extracted after
       its detailed route, and 343.2 ps and 67.6 ps on its final database
       (insertion met, skew 9.6 ps over), since the route ECO split 13 clock
       nets of buffers only and moved their buffers
       (``runs/run24_clock_balance_flow.rst``). Commit 20072a8 splits only
       nets with a slow register, gate or SRAM; run 26 builds it, and its
       final database reads 330.0 ps and 48.3 ps, within both targets
       (``runs/run26_route_eco_clock.rst``). Run 30's signed-off final
       database reads 295.2 ps and 43.2 ps (``runs/run28_rtl_repairs.rst``)
   * - C3
     - The placement estimate was about 190 ps kinder than global routing.
     - high
     - Signal wire RC from the routes (40.1 ohm, 0.197 fF per um); run 8
       showed the rest was detours of the scheduler's nets on M2 and M3, so
       critical nets are routed first with resistance-aware layers.
     - Correlation tables of runs 6 and 8; run 11 (+3.7 ps after route fix);
       run 13 signed off setup at -25.1 ps on 10 endpoints (run 6: -210.6
       ps on 1,405), after +3.8 ps on the global-route estimate
   * - C4
     - The router did not converge over bank 9 (53 violations, M6 shorts).
     - high
     - Clock buffers moved across an SRAM stay in their own row. The layer
       adjustments of the repair sessions were ruled out. M6 over the
       spine-side SRAM columns was 75 to 90% full because the 80.5 um spine
       overflowed into the G1 and G2 channels; the channels are now 12 um and
       the spine 112.5 um, inside the same outline. M6 there fell to 38 to
       57%, and the router converged to 2 violations (runs 12, 13 and 15).
       The incremental reroute of the route ECO stopped with DRT-1231, so
       the route ECO in the chain reroutes every signal net along its
       guides: none left in run 16, 3 M6 spacing violations over bank 11's
       read bus in run 17, none in run 19, whose last round routes only the
       changed nets among the kept wires.
     - Run 8 (router stopped at 5,078 violations); run 12 (2 violations after
       15 iterations), ``runs/run12_floorplan.rst``; runs 16 and 17
       (``runs/run17_route_eco.rst``); run 19: sign-off's routing, DRC and
       LVS pass (``runs/run19_last_round.rst``)
   * - C5
     - 182 signal pins over 320 ps and 10 clock pins over 60 ps.
     - medium
     - Repair of the routed database with extracted parasitics, in the
       chain from commit 2333abd (``make route_eco``): the slow clock nets
       of the tree builder's buffers split between the buffer and a copy
       first, slew repair with a 15% margin, then a reroute of every signal
       net. Run 17 has no signal pin over the limit and 3 clock pins at
       76.2 ps, all under a slot clock net that the split changed; run 19,
       with the split's new cut, has none over either limit.
     - Run 10; run 12's trials (``runs/run12_floorplan.rst``); runs 13 and
       15; runs 16 and 17 (``runs/run16_route_eco.rst``,
       ``runs/run17_route_eco.rst``)
   * - C6
     - Hold at FF missed by 3.1 ps on 9 scan inputs after extraction.
     - medium
     - Hold repair at FF with a 15 ps margin after the tree and 20 ps with
       the global-route estimate before detailed routing, and 10 ps on
       extracted parasitics in the routed-database ECO.
     - Run 13: hold met at every corner (+2.4 ps at FF) without the ECO.
       Run 17, with it: -9.4 ps at FF on 3 scan inputs behind a slot clock
       net that the ECO changed and timed with the estimate. Run 19's last
       round repairs hold with the routed clock extracted: met at every
       corner, +3.9 ps at FF
   * - C7
     - ``rst_n`` to ``trig_ready`` was last stated in run 4, 11.3 ps short.
     - low
     - None needed for runs 6 and 13: run 6's sign-off has it at +44.2 ps
       at SS, run 13's at +38.3 ps. Run 19 missed it by 11.4 ps at SS,
       which the flow read as met because its sessions read the constraints
       before the parasitics and referred the port delays to another
       register. The port stages (``flow/eco_port.tcl``) read them in
       sign-off's order and swap the path's cells to SLVT: met in run 21.
     - Runs 6 and 13 sign-off, ``output_setup`` item; run 21 sign-off,
       setup at SS +7.9 ps (``runs/run21_port_stages.rst``)
   * - C8
     - The size-ceiling pending row listed a limit that is not a miss.
     - low
     - Row removed.
     - None

Faults of the frozen RTL
========================

Four faults of the RTL frozen for release 1.0 were shown with failing cases
after layout. I1 and I2 came from reading the RTL against the interface notes,
and I3 and I4 from cases of a table clear against traffic. Each has a case in
the sign-off bench that fails on the frozen RTL and passes on the repaired RTL
of commit 73a5bb2. ``make check-interface-notes`` runs the first two cases
again in a bench of their own (``tb/mpf_iface_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix made
     - Covered by
   * - I1
     - ``ring_out_first`` was a copy of ``ring_in_first`` from the node's
       output register, which had no reset and no qualifier, and the pin was
       not gated by ``ring_rst_n`` as ``ring_out_valid`` is. It was high with
       ``ring_out_valid`` low in a ring reset that falls inside a frame, on
       headers dropped in the three edges after a ring reset and when
       ``ring_in_first`` is high with ``ring_in_valid`` low. The ports table
       of the interface notes says the pin is low whenever ``ring_out_valid``
       is low.
     - low
     - The register is reset and loaded with the forwarded header condition,
       and the pin is gated by ``ring_rst_n`` like ``ring_out_valid``.
     - ``+test=ring_first``, and a check at every ring edge of every run
   * - I2
     - A counter snapshot requested while the core is in reset was
       acknowledged after release without copying the counters, because the
       core's seen flag reset to 1. The status then reported a valid snapshot
       that held the counters of the snapshot before the reset. The interface
       notes say a snapshot in progress completes after release with the
       counters as they are then.
     - medium
     - The seen flag resets to 0, so that a request high at release copies
       the cleared counters. The ring cleared its valid flag when it raised
       the request. One window is left, found by reasoning and not tested: if
       the core is reset just after it acknowledged, the ring can still see
       that acknowledge, set its valid flag and drop the request, and a core
       released within the two ``clk`` edges in which the drop crosses
       copies the cleared counters while the flag is set. A counter read in
       that window can mix old and cleared values.
     - ``+test=snapshot_reset``
   * - I3
     - A table clear could start at the edge that completed a trigger
       handshake, because ``trig_ready`` is a register loaded from the clear's
       busy flag one cycle late and the clear waited only for an empty input
       register and queue. The trigger's level-1 read then set the previous
       trigger again after the clear had discarded it, and its lookups reached
       the banks while the clear wrote them. The bank's request select ORed
       the lookup's row into the clear's row, so a wrong row was cleared,
       entries survived the clear and the lookup read another row's word.
     - high
     - The trigger unit counts as idle only while ``trig_ready`` is low, so a
       trigger taken at that edge is admitted before the clear, which waits
       for its tree and its training write.
     - ``+test=clear_race``, with the offer at each edge from 4 before to 4
       after the stop of admission and every entry looked up after the clear
   * - I4
     - A clear command that reached the core during a running clear set the
       pending flag again, so a second 256-row clear followed and
       ``trig_ready`` stayed low for 514 cycles instead of about 257. The
       specification merges such a clear into the running one.
     - low
     - The pending flag is set only by a request outside a running clear and
       outside the edge at which one starts.
     - ``+test=clear_merge``
