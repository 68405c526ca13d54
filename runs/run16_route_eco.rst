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

The reroute of all 80,605 signal nets along the guides went 35,807, 9,943,
8,305, 642, 125, 89, 57 and 57 violations in its first eight iterations (12
threads, about 16 GB), against the frozen route's 36,446, 9,986, 8,652, 760,
147, 70, 50 and 50. It was still running when this record was written.
