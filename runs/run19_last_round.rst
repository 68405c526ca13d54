Run 19: the route ECO with the new clock split, and its last round
===================================================================

Run 19 is ``make route_eco`` and then ``make finish`` in the checkout and
build folder of run 15 (a clean clone of 028d664), brought to the commits
named below. Every stage up to the detailed route was up to date by content,
so the run began at ``route_eco_clock``, whose script had changed (commit
ba2f07c), and replaced run 17's route-ECO databases.

* ``make route_eco`` at commit f9b2572: the first round of the route ECO,
  with the clock split that cuts where both groups' boxes are smallest.
* ``make finish`` at commit 7de7d2b (the last round as it stands; earlier
  attempts of the round at a6643f1 to 93a7781 are described under *Last
  round*): the new
  last round on the rerouted database (``route_eco_vt``,
  ``route_eco_last_hold``, ``route_eco_last_route``, ``route_eco_last``),
  then fill and GDS; then ``signoff run signoff/mpf.toml -j 8`` and ``make -k
  signoff-scripts`` on the final database.

First round
-----------

================  ======  ========  ===============================================
Stage             Corner  Time (s)  Result
================  ======  ========  ===============================================
route_eco_clock   TT      216       21 nets over 50 ps split, 2 x1 slot gates made
                                    x2 (as run 17); slot ``g_context[4].g_slot[1]``
                                    now splits 3 and 5
route_eco_design  SS      253       -5.1 ps on 6 endpoints, 48 pins over the slew
                                    limit with the margin; 0 after
route_eco_hold    FF      236       -17.8 ps on 56 endpoints; 643 cells changed,
                                    0 left on the estimate
route_eco_repair  SS      222       -0.2 ps on 1 endpoint; 0 left
route_eco_route   SS      6,935     36,241, 9,611, 8,451, 686, 127, 68, 26, 25,
                                    12, 1 and 0 violations in eleven passes
route_eco         FF      203       extracted, see below
================  ======  ========  ===============================================

The reroute converged to no violation in 6,935 s, against run 17's 11,520 s
to 3. Extracted after it (the route session at SS, ``route_eco`` at FF):
setup at SS -3.05 ps on 4 endpoints (``older_upper[1][1]`` and three
others), no slew or capacitance pin over the limit at either corner, and
hold at FF -7.59 ps and -1.10 ps on two scan inputs of slot
``g_context[4].g_slot[1]`` (``stored_addr[0]``, ``stored_addr[29]``).

Last round
----------

The last round works on the rerouted database with its extracted SPEF, and
changes it as little as it can (``flow/eco_vt.tcl``, ``flow/eco_last_hold.tcl``,
``flow/eco_slew.tcl``, ``flow/eco_iroute.tcl``):

1. ``route_eco_vt``, SS and FF in one session: each setup miss at SS gives
   SLVT to cells of its worst path, and each hold miss at FF LVT, a swap kept
   only where it helps its endpoint and leaves the other corner's check
   through the cell above the smaller of its old value and 3 ps. LVT and
   SLVT twins share outline and pins, so no wire changes. Drivers of pins
   over the slew limit take SLVT where that lowers the slew.
2. ``route_eco_last_hold``, FF: hold repair with a 5 ps margin, and a
   repeater halfway along each net whose loads exceed the slew limit; only
   the nets whose pins change lose their wires.
3. ``route_eco_last_route``, SS: the router routes those nets, and the nets
   named in the reroute's violation report, among the kept wires; on a
   DRT-1231 stop or leftover violations, the nets concerned lose their wires
   and the router starts again, four attempts at most.
4. ``route_eco_last``, FF: extracted report.

Findings on the way, each from a run of the sessions:

* Extracting in a session that writes the database breaks the incremental
  route. OpenRCX rewrites the wires' encoding (``u_merge/net17663``: 258 wire
  opcodes in run 17's rerouted database, 50 after a session that extracted
  and wrote it), and the router then routed every kept net again over its
  old wires: 1.9 million violations in its first iteration on run 17's
  database, against 15 on the same database unextracted. The swap and hold
  sessions read the reroute's SPEF instead (commit a3abfe1).
* ``repair_design`` stops with RSZ-0074 on the rerouted database (the
  router's saved guides do not form a tree for every net), so slew misses get
  the repeater of step 2 (commit bf89220). It was tried on run 18's database
  only (below); run 19 has no pin over the slew limit.
* The router stopped in its first iteration with DRT-1231 on
  ``g_context[6].g_slot[3].stored_addr[24]``'s D pin, whose net no stage had
  touched, in run 19 and in the kit-update trial alike. With that net
  unrouted it ran, and ended with 4 shorts between kept nets of
  ``g_rank[1]`` that stayed through seven iterations; the route session now
  restarts on either (commits 7142c54 and 93a7781).
* With two corners in one session, the port constraints refer to another
  register: ``at_mean_arrival`` picks the register nearest the mean of both
  corners. ``rst_n`` to ``trig_ready`` read -48.2 ps in the swap session and
  +0.9 ps in a session of SS alone (reference clock 366.2 against 317.1 ps),
  and the session swapped 8 cells on that path. Port paths are now left to
  the one-corner sessions (commit 93a7781).

Last-round sessions (commit 7de7d2b)
-------------------------------------

=====================  ======  ========  =========================================
Stage                  Corner  Time (s)  Result
=====================  ======  ========  =========================================
route_eco_vt           SS, FF  192       3 launching registers to SLVT flops;
                                         setup misses left: the port path
                                         ``rst_n`` to ``trig_ready``, which the
                                         two-corner view misreads; hold at FF
                                         -7.59 ps on 2 scan inputs, whose paths
                                         hold no SLVT cell
route_eco_last_hold    FF      154       6 hold buffers and 2 resized cells
                                         (12 cells changed, 14 nets to route); 0
                                         misses on the estimate
route_eco_last_route   SS      3,755     see below; extracted after it: no
                                         setup, hold, slew or capacitance miss
                                         at SS
route_eco_last         FF      219       extracted: no setup, hold, slew or
                                         capacitance miss
=====================  ======  ========  =========================================

The route session's first attempt stopped with DRT-1231 on
``g_context[6].g_slot[3].stored_addr[24]``'s D pin; the second, with that
net unrouted, ended with 4 shorts (3 on M2, 1 on M3); the third and fourth,
each with the 461 signal nets of the cells within 2 um of the markers
unrouted, went 1,490, 140, 89 ... and ended with the same 4 shorts. Each
short is on the input net of one of the round's new hold buffers
(``hold34908``, ``hold34910``, ``hold34911``), which the legalizer had put
between earlier hold buffers in rows already full of them, at x = 231, 244
and 267 um. Commit 673f03f gave the round's new cells a free site on each
side; a hand-run trial of that made it worse and it was taken out again
(under *Padding trial*).

Sign-off
--------

``signoff run signoff/mpf.toml -j 8`` on the final database, with the pending
rows of commit 7de7d2b (run 17's), ended ``SIGNOFF FAIL mpf (not signed off):
26 passed; failed: routing; open: slack, clocks``
(``excerpts/run19_signoff.txt``):

* routing failed only on its stale pending row: no routing item fails, so
  the row ``mpf:routing`` is removed. Sign-off's routing, DRC and LVS checks
  found nothing where the router's own last check counted 4 shorts.
* slack: setup at SS misses by 11.4 ps on 1 of 18,234 endpoints, the reset
  port path ``rst_n`` to ``u_trigger_in/trig_ready``, which the flow's
  one-corner extraction read as met (+0.9 ps after the reroute, no miss after
  the last round); every internal path meets setup, and hold is met at every
  corner (+3.9 ps at FF, +10.1 ps at TT, +12.3 ps at SS). Run 17: -6.8 ps on
  10 endpoints and -9.4 ps of hold at FF.
* clocks: clock slew is met (47.4 ps at TT at most; run 17 76.2 ps on 3
  pins). One port register, ``g_context[11].g_slot[1].stored_addr[6]``, is
  clocked 61.9 ps from the port registers' mean against 58.8 (run 17: 61.6).
* electrical, LVS, DRC, IR drop, power, equivalence, gate simulation, the
  bench, coverage and mutants pass; the record check passes.

``make -k signoff-scripts`` (``excerpts/run19_scripts.txt``): bump list,
scan shift (eight chains), four-state reset, SLVT share (15.9% of 79,724
cells) and the floorplan and scan targets pass; the clock report fails its
skew target: 220.9 ps of insertion (at most 350) and 69.5 ps of skew against
58, registers from 151.4 to 220.9 ps at SS (run 17: 67.8 ps).

Not closed, and why
-------------------

* The reset port path is a port budget: ``rst_n`` arrives 400 ps after the
  port clock, and the path through three hold buffers, the input buffer
  and ``u_trigger_in``'s reset logic to ``trig_ready`` has
  no slack left at SS. The flow's sessions and sign-off refer the port delay
  to different registers (``at_mean_arrival``), 12 ps apart here. The swap
  session leaves port paths alone since commit 93a7781; a one-corner SS swap
  of the path's LVT cells (input buffer, ``_779_``, ``place14771``,
  ``place14772`` among them) is the next step, untried.
* The port register and the tree's skew come from the slot clock trees,
  whose registers sit near their consumers 142 to 266 um apart (run 17's
  record); the split improved slew, not skew.

Padding trial
-------------

The last FF session at commit 673f03f, which padded the round's new cells by
a site each side, was run by hand on run 19's ``5_4_1_vt.odb`` with the stage
settings. The 6 hold buffers landed elsewhere (mean move 0.84 um against
0.49), but the route did worse: its second attempt went 32, 15, 17 and then 11
violations through six iterations, and its third, with 569 nets around the
markers unrouted, 1,683, 182, 108, 13 and again 11, on the new buffers' nets
among the same dense hold buffers and bank 11's read bus. The padding was
taken out again (the commit after 2e758d2), so the chain is the one that built run
19. The hold buffers of the first round crowd these rows; placing the round's
buffers away from them, or fewer hold buffers there, is untried.
