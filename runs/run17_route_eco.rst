Run 17: the routed-database ECO in the chain
============================================

Run 17 is ``make finish`` at commit 2333abd in the checkout and build folder
of run 15 (a clean clone of 028d664). The stage runner compares the content of
each stage's inputs, and every stage up to the detailed route was up to date,
so the run began at the new stages ``route_eco_clock`` to ``route_eco`` and
rebuilt the final database from run 15's detailed route. The sign-off run and
the project's checks followed on that database (``signoff run
signoff/mpf.toml -j 8``, then ``make -k signoff-scripts``).

Changes against run 16
----------------------

Run 16 split the slow clock nets after the repairs and copied any buffer,
which doubled the load of seventeen x1 slot clock gates and left hold at SS at
-135.8 ps after the reroute. Run 17 splits first, so that hold and setup
repair time the clock that the block keeps, and copies only the tree builder's
own buffers (``clkbuf_*``) fed by a buffer. The root delay chain
(``delaybuf_*``) and the repair buffers in front of the SRAM clock buffers
(``wire*``, ``load_slew*``), which run 16 also split, are left alone, as are
the nets under the slot gates. Changed clock nets are estimated on M5 as in
the tree stages, slew repair keeps a 15% margin, and setup repair gets six
passes on every failing endpoint.

Sessions
--------

================  ======  ========  ===============================================
Stage             Corner  Time (s)  Result
================  ======  ========  ===============================================
route_eco_clock   TT      203       21 nets over 50 ps split (11 of them level-4
                                    nets of the register tree, up to 116.2 ps),
                                    2 x1 gates made x2; 23 nets left alone
route_eco_design  SS      275       after the split -24.1 ps on 4 endpoints, 48
                                    pins over the slew limit with the margin; 37
                                    buffers and 15 resized cells, 0 pins after
route_eco_hold    FF      279       -17.8 ps on 73 endpoints; 316 hold buffers,
                                    +10.0 ps after
route_eco_repair  SS      379       -17.6 ps on 1 endpoint; 16 cells resized,
                                    +0.5 ps on the estimate
route_eco_route   SS      11,520    see below
route_eco         FF      307       extracted, see below
finish            --      92        fill, GDS
================  ======  ========  ===============================================

The split took the session's setup figure from -35.0 ps (run 16, the same
database before any change) to -24.1 ps before any repair. The worst launch
clock of run 15's failing paths came through ``clknet_4_14__leaf_clk_regs``,
a level-4 net with 15 leaf buffers and 116 ps of slew at TT, which is now two
nets.

Reroute
-------

The reroute of every signal net along its guides did not converge as run 16's
did: 30,721, 9,173, 8,052, 544, 83, 57, 55, 55, 23, 23, 22, 22, 13, 3, 3 and 3
violations in sixteen passes, 11,520 s on 12 threads (peak 19.7 GB), against
run 16's 4,230 s to none. From the fifth pass on the machine's load stayed
near two, so the last passes worked on one small region at a time. Three M6
spacing violations are left, between the read bus of bank 11
(``g_bank[11].u_bank.read_data[72]`` and ``u_engine.u_xbar/net18500``) and the
VDD and VSS straps, at x = 221.3 to 221.9 um, y = 121.6 to 122.0 um, where the
bank buses cross the east SRAM column. Run 16's route had 45 hold buffers and
run 17's has 316.

================================  =========================  =======================
Flow extraction, after reroute    Run 16                     Run 17
================================  =========================  =======================
Setup at SS                       -67.8 ps, 170 endpoints    -6.8 ps, 10 endpoints,
                                                             38.5 ps in all
Hold at SS                        -135.8 ps, 449             met, +18.1 ps
Hold at FF                        -75.9 ps, 622              -9.4 ps, 3 endpoints
Pins over the slew limit, SS      32                         0
Router violations                 0                          3
================================  =========================  =======================

The flow's extraction read run 15's database about 10 ps worse than sign-off
(-35.0 against -25.1 ps). The worst setup endpoint is still the scheduler's
``older_upper[1][2]``.

Sign-off
--------

``signoff run signoff/mpf.toml -j 8`` on run 17's final database, with
the pending rows of commit 2333abd, ended ``SIGNOFF FAIL mpf (not signed
off): 24 passed; failed: lvs, electrical; open: routing, slack, clocks``.
DRC (0 beyond the stock markers), IR drop (2.13%), power (111.2 mW at TT),
equivalence, the bench, gate simulation, coverage, mutants and the record
check passed. Placed cells rose from 79,341 to 79,715 and cell area from
10,543 to 10,579 um2 (61.6% of the core with the SRAMs).

=============  ==========================================  =====================
Check          Run 17                                      Runs 13 and 15
=============  ==========================================  =====================
slack          setup at SS -6.8 ps on 10 of 18,234         -25.1 ps on 10
               endpoints (38.5 ps in all); hold at FF      (150.3 ps); hold met
               -9.4 ps on 3, at TT -0.9 ps on 1            (+2.4 ps at FF)
electrical     passes: no pin over the slew limit          53 pins at SS, 6 at FF
clocks         clock slew at TT 76.2 ps on 3 of 7,983      87.9 ps on 18 pins;
               pins; port skew 61.6 ps against 58.8 on 1   port skew met
               of 212 port registers                       (58.6 ps)
lvs            passes                                      1 short
routing        3 M6 spacing violations                     2, one an M2 short
=============  ==========================================  =====================

Electrical and LVS passed, and failed only because their pending rows were
still in place; the rows are removed. ``signoff run signoff/mpf.toml
--release`` on the same build with the pending rows of commit 009275e ended
``SIGNOFF FAIL mpf (not signed off): 26 passed; failed: routing, slack,
clocks``. Setup came out equal to the flow's
extraction after the reroute (-6.8 ps), where the flow had read run 15's
database 10 ps worse than sign-off.

The hold misses, the clock slew misses and one cause of the port skew sit on
one tree slot. The ECO made the clock gate of ``g_context[4].g_slot[1]`` x2
and split its level-2 net ``clknet_2_0_0`` of that slot's clock; after the
reroute three of its registers see 76.2 ps at TT and are clocked late
(``stored_addr[13]``: 254.6 ps at FF against 178.7 ps at the launching
register of slot ``g_context[6].g_slot[3]``), so their scan inputs miss hold
through four hold buffers. The hold session had timed that net with the M5
estimate, before it was routed. The port register over the skew limit,
``g_context[11].g_slot[1].stored_addr[6]``, is clocked at 367.5 ps at SS against
a mean of 306 ps. The split of the register tree's level-4 nets did what it
was for: merger entry 16's registers no longer appear.

Project checks (``make -k signoff-scripts``): the bump list, the scan shift of
every chain, the four-state reset check, the SLVT share (15.9% of 79,715
cells) and the floorplan and scan targets pass. The clock tree check fails
by more than before: ``scripts/clock_report.tcl`` gives 220.9 ps of insertion
and 67.8 ps of skew at SS (registers from 153.0 to 220.9 ps), against 60.3 ps
(158.9 to 219.2 ps) in runs 13 and 15. The split made the registers under the
slow level-4 nets earlier, while the latest registers stayed where they were.

What follows
------------

The cause of the slot's misses is the split itself. Slot
``g_context[4].g_slot[1]`` has registers from x = 142 to 266 um. Its level-2
net ``clknet_2_0_0`` had eight sinks, and the split at the median of x kept
``stored_addr[13]`` (x = 225.5 um) with the three western sinks (x = 162 to
184 um), so the buffer placed at their centre (184.0, 128.3 um) drives it
over about 70 um of wire. The split now cuts where the two groups' boxes are
smallest, with a third of the sinks at least in each group; on run 15's
detailed route that keeps the three western sinks together and moves
``stored_addr[13]`` to the copy. That version of ``flow/eco_clock.tcl`` has
not been through a reroute. The split of the level-4 nets should also be
balanced against the rest of the tree, since it widened the skew. The last
hold misses and the three M6 spacing violations call for one more scripted
stage on the rerouted database, with the changed nets routed incrementally
rather than a third full reroute, which took 11,520 s here.

Excerpts: ``excerpts/run17_route_eco.txt``.

