Releases
========

Each release is one commit, built by one ``make signoff`` whose run record is
named below. The README gives the current release and its figures; this page
keeps what each earlier release was and what it left open. Figures name their
run.

Release 1.2: commit 488b1ba, run 25
-----------------------------------

Built by run 25 (``make signoff``, ``run24_clock_balance_flow.rst``). Signed
off at both levels: ``SIGNOFF PASS mpf`` (29 passed) and ``SIGNOFF PASS
mpf-eco`` (30 passed); ``signoff run --release`` passes both (29 and 30
passed, ``excerpts/run25_release.txt``, ``excerpts/run25_eco_release.txt``).
Its tree stage balances the tree of ``clk`` (specification, *Clock trees*).

Open in release 1.2: the specification's clock skew target, 67.6 ps at SS
against 58 (insertion 343.2 ps, within 350), on run 25's extracted final
database, after the route ECO split 13 clock nets whose slow sinks were all
buffers (47.6 ps after the detailed route,
``excerpts/run25_clock_route_eco.txt``). ``make signoff`` at 488b1ba therefore
ends with exit status 2 on that one project check. Release 1.2 also carries
the frozen RTL with the four faults I1 to I4 (design review, *Faults of the
frozen RTL*).

Run 25 is ``make signoff`` in run 22's checkout path with a build folder that
held run 22's stages up to ``scan_stitch``, whose inputs were unchanged since
release 1.1: the stage runner, which hashes each stage's inputs by content and
its command line (the checkout's path among them), found them up to date. It
was started again after a session stop during the route ECO's reroute and
resumed from the last finished stage. Release 1.2's release runs read
``signoff.csv`` as committed after 488b1ba, with run 25's figures
(``signoff run --record`` on each level, ``excerpts/run25_record.txt``).

After release 1.2, commit 20072a8 changed the route ECO's clock split: it
serves only nets with a slow register, clock gate or SRAM clock pin, where
sign-off judges clock slew. Run 26 built it; its final database read 330.0 ps
of insertion and 48.3 ps of skew extracted, the first final database within
both targets, and ``SIGNOFF PASS mpf`` (29 passed,
``run26_route_eco_clock.rst``, ``excerpts/run26_signoff.txt``). Its kit-update
ECO was stopped by a session stop. Runs 27 to 30 then laid out the repaired
RTL of commit 73a5bb2 (``run28_rtl_repairs.rst``).

Release 1.1: commit caca401, run 22
-----------------------------------

Built by run 22, one ``make signoff`` from a clean checkout with an empty
build folder on a machine that replaced the one of runs 15 to 21
(``run22_clean_rebuild.rst``, ``excerpts/run22_signoff.txt``,
``excerpts/run22_eco_signoff.txt``). ``SIGNOFF PASS mpf`` (29 passed) and
``SIGNOFF PASS mpf-eco`` (30 passed); ``signoff run --release`` passes both.
The whole run, both levels to GDS and views with both sign-offs and the
project's checks, took 6 h 13 min. The frozen block's figures equal run 21's
to the digit (setup at SS +7.9 ps, hold at FF +3.9 ps, 111.18 mW). The
kit-update ECO started, for the first time, from the frozen database that
signed off: setup at SS +3.4 ps, hold at FF +5.1 ps, 0 banned instances, and
its ``frozen`` check passed on the pair.

Open in release 1.1: the clock tree at 369.9 ps of insertion and 113.7 ps of
skew at SS, extracted, against 350 and 58, so ``make signoff`` ended with exit
status 2 on the clock report.

Before run 22, the frozen block was signed off on run 21 (``SIGNOFF PASS
mpf``, 28 passed, ``run21_port_stages.rst``): ``make finish`` at commit
15ef8c3 in the checkout and build folder of run 15, whose stages up to the
route ECO's last round were run 19's, so only the two new port stages, fill
and GDS ran. The port stages read the extracted SPEF before the constraints,
as sign-off does, and swap cells to SLVT: the reset path ``rst_n`` to
``trig_ready`` went from -11.4 ps to met. The kit-update ECO was signed off on
run 20 (``SIGNOFF PASS mpf-eco``, 29 passed, the ECO account): the ECO stages
of commit 1f47c07 and the port stages of commit fd873f7 on a copy of run 19's
final database; 6,475 banned ``INVx1`` became ``INVx2`` and every signal net
was rerouted to 0 violations. ``signoff run --release`` passed ``mpf`` on run
21 (``excerpts/run21_release.txt``) and ``mpf-eco`` on run 20
(``excerpts/run20_eco_release.txt``); these were verdicts on staged builds,
and run 22 was the first clean ``make signoff`` to build both levels at one
commit.

Release 1.0: commit 9822657, run 13
-----------------------------------

Built by run 13 (``make signoff`` from a clean checkout,
``run13_release.rst``). Not signed off. The frozen block ended ``SIGNOFF
OPEN`` in run 15, which rebuilt it from a clean checkout on a new machine to
the same figures (commit 028d664, ``run15_rerun.rst``): setup at SS missed by
25.1 ps on 10 endpoints, 53 pins exceeded the signal slew limit at SS and 18
clock pins the clock slew limit at TT, and the detailed router left 2
violations, one of them a short that LVS saw. Hold, DRC, IR drop, power,
equivalence, the bench, coverage and mutants passed. The kit-update ECO was
not signed off either: run 18 ended ``SIGNOFF FAIL mpf-eco`` on setup (-56.8
ps at SS), clock slew, signal slew at FF, two SDC driver items and the record
check. Runs 16 to 21 closed both (``run16_route_eco.rst``,
``run17_route_eco.rst``, ``run19_last_round.rst``, ``run21_port_stages.rst``).
