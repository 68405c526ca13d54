Run 23: clock tree balance trials on run 22's tree
==================================================

Run 23 is a set of trials of ``scripts/clock_balance_trial.tcl`` (commit
4069986) on a copy of run 22's ``4_2_cts.odb``, the tree that
``flow/cts.tcl`` builds at commit caca401. Each trial changes only the clock
tree of ``clk``; the back-end stages after it ran outside make on 4 threads
(``scripts/backend_trial.sh``), each in its own folder under ``/var/cache``.
The flow itself is unchanged: no trial is in ``make``.

Diagnosis
---------

With the placement estimate of the tree stage (clock wires on M5) run 22's
tree clocks the 7,777 registers of ``clk`` from 250.0 to 337.6 ps at SS, a
spread of 87.6 ps; extracted after the detailed route the same tree reads
252.7 to 370.6 ps (117.9 ps), and run 21's final database 256.2 to 369.9 ps
(113.7 ps). The trial script's listing of the tree shows two causes:

* The builder left 15 delay buffers (``delaybuf_*``) on ``clk`` although
  ``-delay_buffer_derate 0`` is set: three at the root of the free-register
  tree ``clk_regs`` and the rest on the branches that feed clock gates. They
  add about 60 ps to the free registers and make the gated branches later
  still, so neither end of the spread comes from the floorplan.
* Below the balanced upper levels, subtrees end unequal: some level-4
  buffers drive registers directly beside their leaf buffers, and the
  tree contexts' slot gates sit on leaf nets whose other loads arrive up to
  60 ps later. The builder balances levels, not the arrival of each
  subtree's earliest and latest register.

The trial takes the delay buffers out (their loads joined to their input
net) and then, top-down from the root, adds whole buffers
(``BUFx4f_ASAP7_75t_L``, about 23 ps each at SS) at the input of each node
whose earliest register is more than the goal (35 ps) before the tree's
latest, as many as its own latest register allows without passing the tree's
latest; registers hung directly on a node beside its child nodes get a
buffer chain of their own. Three passes, each from new arrivals, then
``detailed_placement``.

Trials
------

* a. The delay buffers out, matched by name over the whole block (commit
  4069986), no balancing. This also took out the four delay buffers of
  ``ring_clk`` and missed ``u_counters/delaybuf_7_clk``; commit 88b0a6b finds
  them by walking the tree of ``clk`` instead.
* b. As a, then balanced to a 35 ps goal.
* c. As b with a 25 ps goal.
* d. The delay buffers kept, balanced to 35 ps.
* e. The 21 delay buffers of ``clk``'s tree out (commit 88b0a6b), balanced
  to 35 ps; ``ring_clk`` untouched.

Tree stage
----------

Placement estimate, SS, before any repair (``clock trial:`` lines of the
script); slack in ps, TNS in ns:

=================  =====  ===========  =====  =========  ======  =========
Tree               Cells  Registers    Skew   Setup WNS  TNS     Hold WNS
=================  =====  ===========  =====  =========  ======  =========
Run 22 as built    --     250.0-337.6  87.6   -43.1      -0.8    -148.7
a                  -15    207.3-315.4  108.1  -49.3      -2.6    -77.6
b                  +75    274.8-310.2  35.3   -46.0      -2.8    -84.6
c                  +230   275.5-313.2  37.8   -38.5      -2.7    -106.5
d                  +88    300.0-335.3  35.4   -24.6      -0.3    -91.8
e                  +69    279.4-315.5  36.1   -40.7      -2.6    -101.9
=================  =====  ===========  =====  =========  ======  =========

Cells is the net change of clock cells (buffers added less delay buffers
taken out). Trial c shows that about 35 ps is the floor of this method on
this tree: its extra buffers found no room, because the earliest registers
left sit under nodes whose subtree also holds the tree's latest. The SRAM
clock pins moved from 320.5-424.1 ps to 294.3-392.1 ps in trial b.

Global route
------------

``cts_hold``, ``cts_repair`` and ``global_route`` on each trial's tree, and
on run 22's own tree in the same way (baseline). The baseline on 4 threads
gives run 22's 8-thread figures to the digit, so the thread count does not
enter the comparison. Slack in ps at SS, ``worst slack max`` of
``cts_repair`` (placement estimate) and ``wns``/``tns`` of the global-route
stage (global-route estimate); the clock figures are
``scripts/clock_report.tcl`` on the globally routed database, which for an
unrouted database takes the placement estimate.

=================  ==========  =========  =========  ========  ========  ===========
Tree               cts_repair  Setup WNS  TNS (ps)   Hold WNS  Hold TNS  Clock
=================  ==========  =========  =========  ========  ========  ===========
Run 22 as built    -64.7       -25.9      -391.8     -14.8     -364.1    337.6, 87.6
b                  -42.4       -19.4      -364.5     -14.0     -190.2    310.2, 35.3
d                  -17.3       0.0        0          -13.9     -375.0    335.3, 35.4
e                  -37.1       -16.1      -418.5     -3.6      -9.2      315.5, 36.1
=================  ==========  =========  =========  ========  ========  ===========

Every trial is better than the builder's tree on the global route's worst
setup slack, and trial d meets setup there outright, where run 22 needed the
route repair stages and the route ECO to reach +7.9 ps. No trial had global
route overflow.

Detailed route
--------------

Trial b alone went on to the detailed route (``flow/detail_route.tcl`` on 4
threads, at low priority beside run 22's ECO stages). The kernel's
out-of-memory killer ended it in its 14th iteration, at 48 violations, while
run 22's kit-update ECO reroute and sign-off ran beside it, so it wrote no
database and no trial has an extracted clock figure. The global-route
estimate is no substitute: on run 22's own globally routed tree it reads
242.3 to 322.0 ps (79.7 ps), below even the placement estimate.

What the figures do and do not show
-----------------------------------

Run 22's own tree reads 87.6 ps of skew with the placement estimate and
117.9 ps extracted after the detailed route (252.7 to 370.6 ps, clock report
on ``5_2_detail_route.odb``), so the estimate understates this tree by about
30 ps of skew and 33 ps of insertion. If the balanced trees kept that offset,
trial e would read about 349 ps and 66 ps extracted and trial d about 368 ps
and 65 ps: insertion might be met by e, skew by neither. The offset was not
measured on a balanced tree and may differ there; only an extracted route of
a trial can tell. The trials do show that the skew at the tree
stage comes from the builder's delay buffers and unequal subtrees, not from
the floorplan, and that balancing the tree improves setup at global routing
(trial d: no failing endpoint, against -25.9 ps).

Next step
---------

Put trial d or e into the tree stage (``flow/cts.tcl``, after the SRAM
buffers), and measure it through ``make signoff``. That changes every stage
from ``cts`` on, so it waits for a full rebuild; trial e's lower insertion
makes it the one to try first, with trial d's kept delay buffers as the
fallback if its setup does not hold after the route stages.
