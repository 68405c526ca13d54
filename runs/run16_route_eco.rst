Run 16: routed-database ECO trial on the installed kit
======================================================

Run 16 runs ``flow/route_eco_trial.sh`` (commit 2ad8caa) on run 15's detailed
route (``5_2_detail_route.odb``, the frozen block of runs 13 and 15 before
fill). The script drives the kit-update ECO's sessions (``flow/eco_*.tcl``)
with the installed kit, one corner a session, and is not in make's chain. It
asks whether the ECO that closed the kit update's routing can also clear the
frozen block's last misses: setup at SS on 10 endpoints, 53 signal pins over
the slew limit, 18 clock pins over the clock slew limit, and the router's 2
violations.

Sessions
--------

Each session extracts the routed nets with the platform's rules and times
the nets that an earlier session changed with the placement estimate (40.1
ohm and 0.197 fF per um, the frozen flow's figures).

==============  ========  ===================================================
Session         Corner    Result
==============  ========  ===================================================
1, design       SS        extracted: -35.0 ps, 185.3 ps in all, 11 endpoints;
                          53 pins over the slew limit, 0 after
                          ``repair_design`` (74 cells added or resized)
2, hold         FF        1 endpoint at -10.9 ps; 45 hold buffers with a
                          10 ps margin, worst +10.1 ps after
3, repair       SS        -34.1 ps, 174.8 ps in all; hold met; setup repair
                          on every failing endpoint changed 24 cells, +0.4 ps
                          on the estimate
4, clock        TT        43 clock nets with a sink over 50 ps split between
                          their buffer and a copy of it, 2 x1 clock gates
                          made x2; 132 clock nets left for the router
5, reroute      SS        see below
==============  ========  ===================================================

The session's extraction reads the frozen database about 10 ps worse than
sign-off does: -35.0 ps against sign-off's -25.1 ps, before any change. The
clock slews that it reads at TT agree with sign-off's where both look: the
net of merger entry 16's register ``data[21]``, ``clknet_4_9__leaf_clk_regs``
(18 sinks from one ``BUFx12f``), reads 88.6 ps against sign-off's 87.9 ps.

A first attempt split the clock nets first. The legalizer moved the sinks of
the split nets with the new buffers (95 cells, up to 11 um), and the hold
session at FF then timed 132 clock nets with the placement estimate, read
-36.3 ps on scan inputs of the tree context registers and stopped at the
buffer limit (RSZ-0060 after 1,749 buffers). The split was therefore moved
after the repairs, so that they time the routed clock nets extracted, and only
the new and moved buffers are legalized.

Reroute
-------

The reroute of all 80,605 signal nets along the guides converged: 35,807,
9,943, 8,305, 642, 125, 89, 57, 57, 1 and 0 violations in ten iterations, in
4,230 s on 12 threads (peak 17.8 GB), against the frozen route's 2 left after
15 iterations. A full reroute along the kept guides therefore clears the
router's item, as it did for the kit-update ECO in run 13.

Timing did not survive it. The session's extraction after the reroute:

====================================  ==========  ==========
After the reroute                     SS          FF
====================================  ==========  ==========
Setup WNS (ps)                        -67.8       met
Failing setup endpoints               170         0
Hold WNS (ps)                         -135.8      -75.9
Failing hold endpoints                449         622
Pins over the slew limit              32          0
====================================  ==========  ==========

The cause is the clock split. Seventeen of the 43 split nets hang directly
below a tree context slot's clock gate, whose x1 output drove one
``BUFx12f``; the copy of that buffer doubled the gate's load. After the
reroute seven of those gates' outputs read up to 385 ps of slew at SS
(``g_context[2].g_slot[3]``, ``g_context[6].g_slot[3]``), the registers
behind them are clocked about 280 ps late, and the worst hold miss is a scan input of such a register
(``g_context[14].g_slot[3].stored_addr[3]``, required 505 ps against an
actual 369 ps). 21 of the 32 slew pins are on those seven clock nets (the
gates' outputs, their buffers and the copies); ten of the other eleven are in
the merger, on nets that the slew repair had fixed on the estimate. The worst
setup path ends at the scheduler's ``grant[51]``.

From commit 59ecf35 on, ``flow/eco_clock.tcl`` leaves alone a net whose buffer
is fed by anything but a buffer. That version has not been run, and neither
has a second trial; no sign-off run judged run 16's database.

Excerpts: ``excerpts/run16_route_eco.txt`` (the sessions' summary lines, the
router's iterations and the reports after the reroute).
