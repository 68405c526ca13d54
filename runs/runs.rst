Runs
====

Each row is one run of the flow on the full design, at SS with placement
parasitics and ideal clocks unless the stage says otherwise. Slacks are in ps,
areas are cell area plus macros over the core.

===  ==========  ============  ===========  ======  ========  ==========  ========  ====  ======================
Run  Commit      Stage         MERGE_DEPTH  WNS     TNS       Hold WNS    Overflow  DRC   Area (um2), core util.
===  ==========  ============  ===========  ======  ========  ==========  ========  ====  ======================
1    (snapshot)  placed        32           -128.2  -128.9    +11.3       not run   --    30,660, 55.8%
2    ad58d1e     placed        24           +21.5   0.0       --          not run   --    30,823, 58%
3    d2abba3     placed        28           +5.4    0.0       +11.4       not run   --    31,243, 58%
4    51db322     placed        28           -75.1   -7,247    +11.7       0         --    31,604, 59%
4    51db322     tree, hold    28           -102.8  -69,390   +14.1 (FF)  --        --    32,698, 61%
4    51db322     global route  28           -273.0  -174,167  -60.9       0         --    32,698, 61%
4    51db322     sign-off      28           -275.9  -224,100  -75.1 (FF)  --        0     --
5    7563e6f     global route  28           -273.0  -174,167  -41.9       0         --    --
5    7563e6f     route repair  28           -139.8  -81,551   +27.4       --        --    --
5    7563e6f     detail route  28           --      --        --          --        26    stopped
6    02cd947     placed        28           -28.5   -1,143    --          --        --    --
6    02cd947     global route  28           -316.2  -256,295  -71.1       0         --    --
6    02cd947     route repair  28           -175.6  -90,413   --          --        --    --
6    02cd947     sign-off      28           -210.6  -148,900  -3.1 (FF)   --        53    --
7    02cd947     tree trials   28           -86.5   -57,144   --          --        --    --
8    46b401d     placed        28           +25.7   0         --          --        --    --
8    46b401d     tree, hold    28           -7.8    -98       +16.2       --        --    32,912, 61%
8    46b401d     global route  28           -292.2  -32,473   -117.2      0         --    --
8    46b401d     route repair  28           -195.9  -14,473   +36.1       --        --    --
8    46b401d     detail route  28           --      --        --          --        5078  stopped
9    242fcc1     kit ECO       28           -180.0  -95,600   +7.9 (FF)   --        --    --
10   06ccd7b     route ECO     28           --      --        +10.0 (FF)  --        --    --
11   a2f85be     tree, hold    28           -7.8    -98       +16.2       --        --    --
11   a2f85be     global route  28           -8.7    -18       -10.1       0         --    --
11   a2f85be     route fix     28           +3.7    0         -24.5       --        --    --
11   a2f85be     route repair  28           +5.1    0         +25.7       --        --    --
11   a2f85be     detail route  28           --      --        --          --        8258  stopped
12   15f06ae     placed        28           +20.3   0         --          --        --    --
12   15f06ae     tree, hold    28           -64.7   -2,189    +21.7       --        --    32,935, 61%
12   15f06ae     global route  28           -25.9   -392      -14.8       0         --    --
12   15f06ae     route repair  28           +3.8    0         +37.6       --        --    --
12   15f06ae     detail route  28           --      --        --          --        2     --
13   9822657     sign-off      28           -25.1   -150      +2.4 (FF)   --        2     33,015, 61.5%
13   9822657     kit ECO       28           -51.5   --        +7.9 (FF)   --        0     --
15   028d664     sign-off      28           -25.1   -150      +2.4 (FF)   --        2     33,015, 61.5%
16   2ad8caa     route ECO     28           -67.8   -6,829    -75.9 (FF)  --        0     --
17   2333abd     route ECO     28           -6.8    -39       -9.4 (FF)   --        3     --
17   2333abd     sign-off      28           -6.8    -39       -9.4 (FF)   --        3     33,051, 61.6%
18   2f3e28e     kit ECO       28           -56.8   -492      +6.9 (FF)   --        0     --
19   f9b2572     route ECO     28           -3.1    -10       -7.6 (FF)   --        0     --
19   7de7d2b     last round    28           met     0         met (FF)    --        4     --
19   7de7d2b     sign-off      28           -11.4   -11       +3.9 (FF)   --        4     --
20   1f47c07     kit ECO       28           -8.0    -62       met (FF)    --        0     --
20   fd873f7     port stages   28           +4.1    0         +4.7 (FF)   --        0     --
20   661469d     sign-off      28           +4.1    0         +4.7 (FF)   --        0     --
21   15ef8c3     port stages   28           +7.9    0         +3.9 (FF)   --        4     --
21   15ef8c3     sign-off      28           +7.9    0         +3.9 (FF)   --        0     --
22   caca401     global route  28           -25.9   -392      -14.8       0         --    --
22   caca401     detail route  28           --      --        --          --        2     --
22   caca401     sign-off      28           +7.9    0         +3.9 (FF)   --        0     --
24   378263b     global route  28           -22.9   -498      -4.1        0         --    --
24   378263b     detail route  28           --      --        --          --        13    stopped
25   488b1ba     global route  28           -11.1   -71       -2.5        0         --    --
25   488b1ba     route repair  28           +0.4    0         +35.5       --        --    --
25   488b1ba     detail route  28           --      --        --          --        1     --
25   488b1ba     route ECO     28           -14.8   -101      +0.9 (FF)   --        8     --
25   488b1ba     last round    28           +3.6    0         +5.2 (FF)   --        0     --
25   488b1ba     sign-off      28           +3.6    0         +5.2 (FF)   --        0     32,990, 61.5%
25   488b1ba     kit ECO       28           -12.7   -47       +17.7 (SS)  --        0     --
25   488b1ba     ECO sign-off  28           +4.1    0         +6.6 (FF)   --        0     33,090, 61.7%
22   caca401     kit ECO       28           -3.1    --        met (FF)    --        0     --
22   caca401     ECO sign-off  28           +3.4    0         +5.1 (FF)   --        0     --
26   20072a8     route ECO     28           -1.6    -2        +9.8 (FF)   --        1     --
26   20072a8     last round    28           +3.4    0         +9.8 (FF)   --        0     --
28   a52aa8f     global route  28           -15.8   -302      -13.7       0         --    --
28   a52aa8f     route repair  28           +0.4    0         +32.7       --        --    --
28   a52aa8f     detail route  28           --      --        --          --        119   stopped
29   df4e70c     global route  28           -2.9    -12       -12.7       0         --    --
29   df4e70c     route repair  28           +3.9    0         +31.6       --        --    --
29   df4e70c     detail route  28           --      --        --          --        0     --
29   df4e70c     sign-off      28           met     --        met (FF)    --        0     --
30   d1f15ae     global route  28           -7.1    -49       -2.8        0         --    --
30   d1f15ae     route repair  28           +6.9    0         +36.3       --        --    --
30   d1f15ae     detail route  28           --      --        --          --        0     --
30   78c145e     route ECO     28           -3.9    -4        +10.4 (FF)  --        0     --
30   78c145e     last round    28           +6.2    0         +10.4 (FF)  --        0     --
30   78c145e     sign-off      28           +6.2    0         +10.4 (FF)  --        0     --
31   0501068     global route  28           -7.1    -49       -2.8        0         --    --
31   0501068     route repair  28           +6.9    0         +36.3       --        --    --
31   0501068     detail route  28           --      --        --          --        0     --
31   0501068     route ECO     28           -3.9    -4        +10.4 (FF)  --        0     --
31   0501068     last round    28           +6.2    0         +10.4 (FF)  --        0     --
31   0501068     sign-off      28           +6.2    0         +10.4 (FF)  --        0     --
23   4069986     tree trial b  28           -19.4   -364      -14.0       0         --    --
23   4069986     tree trial d  28           0.0     0         -13.9       0         --    --
23   88b0a6b     tree trial e  28           -16.1   -419      -3.6        0         --    --
===  ==========  ============  ===========  ======  ========  ==========  ========  ====  ======================

Run 1 used the RTL as it stood before the engine was committed (a snapshot of
the working tree), so it cannot be rebuilt from a commit. Run 2's hold slack was
not recorded. TNS of run 1 is in ns. A clock tree and a trial global route were
built on a copy of run 1's placement while the back-end stages were written;
they are described in ``backend_trials.rst``.

Run 4 has propagated clocks from the tree on, and its TNS is in ps. Its
overflow at placement is from a trial global route of the placed database.
Its sign-off row is the extracted timing of the sign-off command (hold at
FF); the DRC column there is the router's count.

Runs 5 and 6 are ``make signoff`` from clean checkouts with 8 threads. Run 5
has the RTL of run 4 and the repair stages after global routing; its hold
column is at SS after the hold repair at FF. Its detailed routing had 26
violations left at its twentieth iteration and was stopped there, so it has no
GDS and no sign-off. Run 6 has the registered training write decision of
commit ef45682 and a detailed routing bounded at 15 iterations.

Run 6's sign-off row is the command's extracted figures and the router's
count. Run 7 is a set of clock tree trials on run 6's placement with the
merger gates taken out; its row is the best trial, with the placement
estimate. Run 8 is ``make signoff`` from a clean checkout with the two-stage
merger (commit 46b401d for the stages from route-fix on, see its record).
Runs 9 and 10 are ECO trials on copies of run 6's databases: run 9 the
kit-update ECO on the updated kit, its figures before the ECO's detailed
route with the changed nets estimated; run 10 the repair of the routed
database, whose hold figure is at FF before the reroute. Run 11 is ``make
signoff`` from a clean checkout with critical nets routed first; its rows are
those it had reached when the records were written.

Run 12 is ``make signoff`` from a clean checkout with 12 um channels and a
112.5 um spine; it was stopped in its views stage, and its routed database
served the route ECO trials. Run 13 is the release run of version 1.0, a clean
checkout whose frozen stages have run 12's inputs and rebuilt its databases
exactly, so its rows before sign-off are run 12's. Its sign-off row is the
command's extracted figures and the router's count. Run 14 (commit d3fdc0e)
put the routed-database ECO into the chain and was stopped in detailed routing
when that ECO's reroute was seen to stop on run 12's database. Run 13's kit ECO
row is the flow's own extraction on the updated kit after the ECO's reroute,
and its DRC column the router's count; its sign-off run was lost with the
machine.

Run 15 is ``make signoff`` from a clean checkout of commit 028d664 on the
machine that replaced run 13's. Its frozen stages have run 13's inputs, and
its sign-off figures equal run 13's (the record check passes); its kit ECO
was stopped before the swap.

Run 16 is the trial of ``flow/route_eco_trial.sh`` on run 15's detailed route:
slew, hold and setup repair, a clock split, then a reroute of every signal net
along its guides. Its row is the flow's own extraction after the reroute (hold
at SS read -135.8 ps) and the router's count; the clock split overloaded
seventeen clock gates, which the script now avoids, untried.

Run 17 is ``make finish`` at commit 2333abd in run 15's checkout and build
folder, which put the routed-database ECO into the chain: every stage up to the
detailed route was up to date by content, and the run began at the ECO. Its
route ECO row is the flow's own extraction after the reroute, its sign-off row
the command's figures; both DRC columns are the router's count. Run 18 is the
kit-update ECO of commit 2f3e28e on a copy of run 15's final database; its
row is the flow's own extraction on the updated kit after the reroute, and its
DRC column the router's count (``doc/eco.rst``).

Run 19 is ``make route_eco`` at commit f9b2572 and then ``make finish`` at
commit 7de7d2b in run 15's checkout and build folder: the route ECO again from
run 15's detailed route with the clock split of commit ba2f07c, and the new
last round on its rerouted database. Both rows are the flow's own extraction
(the last round's at SS from its route session and at FF from
``route_eco_last``) and the router's count; "met" means no failing endpoint,
and the figure of the worst slack was not printed. Its sign-off row is the
command's figures; its DRC column is the router's count (4 shorts), where
sign-off's routing, DRC and LVS checks found none (``run19_last_round.rst``).

Run 20 is the kit-update ECO in a checkout of its own: ``make
ECO_FROZEN_STAGE= eco_before eco_last_route`` at commit 1f47c07 and ``make
ECO_FROZEN_STAGE= eco_finish`` at commit fd873f7, on a copy of run 19's final
database. Its kit-ECO row is the flow's extraction on the updated kit after the
reroute (6,003 s, 0 violations), its port-stage row the port sessions' reading,
and its sign-off row the command's figures (``signoff run
signoff/mpf_eco.toml --record``, ``SIGNOFF PASS mpf-eco``; ``doc/eco.rst``).

Run 21 is ``make finish`` at commit 15ef8c3 in run 15's checkout and build
folder, atop run 19: the two port stages and fill and GDS. Its port-stage row
is the flow's own extraction, read in sign-off's order, and the router's count
from run 19; its sign-off row is the command's figures, where sign-off's
routing, DRC and LVS checks found no violation (``run21_port_stages.rst``).

Run 22 is ``make signoff`` in a clean checkout of commit caca401 with an
empty build folder on a new machine: every stage ran, and every figure
equals that of the run whose inputs it shares (run 12's global route, run
15's detailed route, run 19's route ECO and last round, run 21's port stages
and sign-off). Its sign-off row is the command's figures; its detailed-route
DRC column is the router's count. Its kit-ECO row is the flow's extraction
on the updated kit after the reroute and the router's count, its ECO
sign-off row the figures of ``signoff run signoff/mpf_eco.toml``, on the ECO
of run 22's own frozen final database (``run22_clean_rebuild.rst``).

Run 23 is a set of clock tree trials on a copy of run 22's tree
(``scripts/clock_balance_trial.tcl``), each carried through the stages from
``cts_hold`` to ``global_route`` on 4 threads by ``scripts/backend_trial.sh``;
run 22's own tree through the same stages on 4 threads gave its 8-thread
figures to the digit. Its rows are the global-route stage's figures
(``run23_clock_balance.rst``).

Run 24 is ``make signoff`` at commit 378263b, whose tree stage balances the
tree of ``clk``, in run 22's checkout with a build folder seeded with run
22's stages up to ``scan_stitch``. It was stopped in the route ECO's reroute
after the detailed route had shown that route repair's clock buffer moves
undid the balance (``run24_clock_balance_flow.rst``). Its rows are the
global-route stage's figures and the router's count.

Run 25 is the same at commit 488b1ba, whose tree stage moves leaf clock
buffers before the balance; it was started again in its checkout and build
folder after a session stop during the route ECO's reroute, and every
finished stage was up to date by content. Its rows up to the last round
are the stages' own figures (the route ECO's and the last round's extracted,
setup at SS, hold at FF) and the router's count, its sign-off row the
command's figures (``SIGNOFF PASS mpf``, 29 passed). Its kit-ECO row is the
flow's extraction on the updated kit after the reroute and the router's
count, its ECO sign-off row the figures of ``signoff run
signoff/mpf_eco.toml`` inside the same ``make signoff`` (``SIGNOFF PASS
mpf-eco``, 30 passed). Extracted, its tree
reads 328.4 ps of insertion and 47.6 ps of skew after the detailed route and
343.2 ps and 67.6 ps on the final database, after the route ECO's clock
splits (``run24_clock_balance_flow.rst``).

Run 26 is ``make signoff`` at commit 20072a8, whose route ECO splits only
clock nets with a slow register, clock gate or SRAM clock pin, in a clone
mounted over run 22's checkout path with a build folder seeded with run
25's stages up to the detailed route. Its rows are the stages' own
extracted figures and the router's count; its final database reads 330.0 ps
of insertion and 48.3 ps of skew (``run26_route_eco_clock.rst``).

Run 27 was ``make signoff`` at commit ed30169 on a new machine, stopped in
global placement when the RTL repairs were committed; it has no figures. Run
28 is ``make signoff`` from a clean checkout with the repaired RTL (commit
73a5bb2, fast-forwarded to a52aa8f before its detailed route). Its detailed
route left 119 violations at the corner of bank 9 and the spine, and it was
stopped in the route ECO's reroute at 147. Run 29 is the same at commit
df4e70c, which reduces M5 and M6 there in global routing, in a clone mounted
over run 28's checkout path with a build folder seeded with run 28's stages
up to ``cts_repair``; its sign-off failed the comparison with the RTL on
two arrays that synthesis had inferred as memories, and one slew pin at SS
(``run28_rtl_repairs.rst``). Run 30 is ``make signoff`` from a clean checkout
at commit d1f15ae, whose synthesis keeps those arrays as registers; its sign-off row is the command's figures
(``SIGNOFF PASS mpf``, 29 passed). Run 29's sign-off row gives only the
verdicts, since it was stopped before it printed its figures. Their rows are the stages'
own figures (setup at SS, hold the worst of SS and FF at global routing and at
SS after route repair) and the router's count.

Run 31 is ``make signoff`` from a clean checkout of commit 0501068, which
builds what run 30 built, with an empty build folder on a machine that
replaced the one of runs 27 to 30 (``run31_rebuild.rst``). Its rows equal run
30's; its sign-off row is ``signoff run --release`` (``SIGNOFF PASS mpf``, 29
passed).

Records: ``run1_placement.rst``, ``run2_placement.rst``, ``run3_placement.rst``,
``backend_trials.rst``, ``run4_backend.rst``, ``run5_release.rst``,
``run6_signoff.rst``, ``run7_clock_tree.rst``, ``run8_signoff.rst``,
``run9_kit_eco.rst``, ``run10_route_eco.rst``, ``run11_global_route.rst``,
``run12_floorplan.rst``, ``run13_release.rst``, ``run15_rerun.rst``,
``run16_route_eco.rst``, ``run17_route_eco.rst``, ``run19_last_round.rst``,
``run21_port_stages.rst``, ``run22_clean_rebuild.rst``,
``run23_clock_balance.rst``, ``run24_clock_balance_flow.rst``,
``run26_route_eco_clock.rst``, ``run28_rtl_repairs.rst``,
``run31_rebuild.rst``; the releases: ``releases.rst``.

The pictures are drawn by ``scripts/layout_picture.py`` from an instance list
that ``scripts/dump_instances.tcl`` writes from the run's placed database.
