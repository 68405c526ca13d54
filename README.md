# Banyoles-MPF

Banyoles-MPF (`mpf`) is a memory-side Markov prefetcher for one DDR5 channel. It watches the
channel's demand misses, learns in a 4,096-entry table held in sixteen 256x128 SRAMs which lines
follow each line, and sends prefetches for a tree of up to ten likely successors of every miss. It
is one flat ASAP7 block of about 50,000 logic cells, clocked at 850 MHz, with a register ring on
its own 100 MHz clock for configuration and event counters.

**Release 1.2: commit 488b1ba, built by run 25 (`make signoff`,
`runs/run24_clock_balance_flow.rst`). Signed off at both levels: `SIGNOFF PASS mpf` (29 passed) and
`SIGNOFF PASS mpf-eco` (30 passed); `signoff run --release` passes both (29 and 30 passed,
`runs/excerpts/run25_release.txt`, `runs/excerpts/run25_eco_release.txt`).** Its tree stage balances
the tree of `clk` (*Clock trees* in the specification). Open: the specification's clock skew target,
67.6 ps at SS against 58 (insertion 343.2 ps, within 350), for which `make signoff` ends with exit
status 2 on that one project check, and the other items under *Open items*. Run 25 is `make signoff`
in run 22's checkout path with a build folder that held run 22's stages up to `scan_stitch`, whose
inputs are unchanged since release 1.1: the stage runner, which hashes each stage's inputs by
content and its command line (the checkout's path among them), found them up to date. It was started
again after a session stop during the route ECO's reroute and resumed from the last finished stage.
Release 1.2's release runs read `runs/signoff.csv` as committed after 488b1ba, with run 25's
figures (`signoff run --record` on each level, `runs/excerpts/run25_record.txt`); the file now holds
run 30's figures for the frozen block and still run 25's for the kit-update ECO.

**After release 1.2, commit 20072a8 changes the route ECO's clock split.** Run 25's tree read 47.6
ps of skew extracted after the detailed route; the route ECO split 13 clock nets whose slow sinks
were all buffers, the two under the root's first buffers among them, and moved their buffers, which
shifted the registers by -27.5 to +32.4 ps (`runs/excerpts/run25_clock_route_eco.txt`). The split
now serves only nets with a slow register, clock gate or SRAM clock pin, where sign-off judges clock
slew; on run 25's detailed route there is none. Run 26 builds it, and its final database reads 281.7
to 330.0 ps extracted: **330.0 ps of insertion and 48.3 ps of skew, within both targets**, the first
final database to meet them (`runs/run26_route_eco_clock.rst`,
`runs/excerpts/run26_clock_final.txt`). `SIGNOFF PASS mpf` (29 passed, `runs/excerpts/run26_signoff.txt`)
on it; every project check of its `make signoff` passed, `check-clock-tree` among them; its kit-update
ECO was still running when this was written, so release 1.2 stays the last release.

**Commit 73a5bb2 repairs four faults of the frozen RTL** (design review, *Faults of the frozen
RTL*, I1 to I4): a table clear could start at the edge that completed a trigger handshake, which
left entries uncleared and trained across the clear; a clear command during a running clear gave a
second clear; `ring_out_first` could be high with `ring_out_valid` low; and a snapshot across a
core reset completed with the previous copy. The sign-off bench has a case for each that fails on
the frozen RTL and passes on the repaired one (`+test=clear_race,clear_merge,snapshot_reset,ring_first`).
Run 28 laid the repaired RTL out from a clean checkout and was stopped: its detailed route left 119
violations, 118 of them at the corner where bank 9 meets the spine. Commit df4e70c gives that
corner less M5 and M6 in global routing, and run 29's detailed route ended at 0. Run 29's sign-off
failed two checks: the comparison of the final netlist with the RTL, on two small arrays that
synthesis had inferred as memories and whose flops it named by widened words, and one pin over the
slew limit at SS. Commit d1f15ae keeps those arrays as registers, and commit 5bde0c4 gives such pins a
repeater in the last ECO round. **Run 30 builds them from a clean checkout (`make signoff` at
d1f15ae, its checkout fast-forwarded to 78c145e before the route ECO) and its frozen block signs
off: `SIGNOFF PASS mpf`, 29 passed** (setup +6.2 ps at SS, hold +10.4 ps at FF, 110.9 mW, router
0; `runs/excerpts/run30_signoff.txt`), with its routed tree at 293.9 ps of insertion and 42.7 ps
of skew extracted. `signoff run --record` wrote run 30's figures for the frozen block into
`runs/signoff.csv`, and every project check on its final database passed, the tree at 295.2 ps
and 43.2 ps (`runs/excerpts/run30_project_checks.txt`). Its kit-update ECO was still running when
this was written, so no release carries the repairs yet and release 1.2 stays the last release
(`runs/run28_rtl_repairs.rst`).

**Release 1.1: commit caca401, built by run 22 (one `make signoff` from a clean checkout,
`runs/run22_clean_rebuild.rst`).** Signed off at both levels (`SIGNOFF PASS mpf`, 29 passed, and
`SIGNOFF PASS mpf-eco`, 30 passed; `signoff run --release` passes both), with the clock tree at
369.9 ps of insertion and 113.7 ps of skew at SS.

**Release 1.0: commit 9822657, built by run 13 (`make signoff` from a clean checkout,
`runs/run13_release.rst`). Not signed off.** The frozen block ends `SIGNOFF OPEN` in run 15 (run
13's own run also failed its record check, which then held run 6's figures): setup at SS
misses by 25.1 ps on 10 endpoints, 53 pins exceed the signal slew limit at SS and 18 clock pins the
clock slew limit at TT, and the detailed router left 2 violations, one of them a short that LVS
sees. Hold, DRC, IR drop, power, equivalence, the bench, coverage and mutants pass. Run 15
(commit 028d664, `runs/run15_rerun.rst`) rebuilt the frozen block from a clean checkout on a new
machine to the same figures; `signoff run --release` on it ends `SIGNOFF FAIL` on the same five
items. The kit-update ECO was not signed off then either: run 18 ended `SIGNOFF FAIL
mpf-eco` on setup (-56.8 ps at SS), clock slew, signal slew at FF, two SDC driver items and the
record check. Runs 20 and 21 below close both; `signoff/pending` lists what stays open, and `runs/`
gives the diagnosis of each.

**Both levels are signed off from one `make signoff` in a clean checkout: run 22, commit caca401,
`SIGNOFF PASS mpf` (29 passed) and `SIGNOFF PASS mpf-eco` (30 passed)
(`runs/run22_clean_rebuild.rst`, `runs/excerpts/run22_signoff.txt`,
`runs/excerpts/run22_eco_signoff.txt`).** Run 22 started with an empty build folder on a machine
that replaced the one of runs 15 to 21; every stage ran, the frozen block's final database was
written about four hours after the start, and the whole run, both levels to GDS and views with both
sign-offs and the project's checks, took 6 h 13 min. The frozen block's figures equal run 21's to
the digit (setup at SS +7.9 ps, hold at FF +3.9 ps, 111.18 mW). The kit-update ECO started, for the
first time, from the frozen database that signed off: setup at SS +3.4 ps, hold at FF +5.1 ps, 0
banned instances, and its `frozen` check passed on the pair. `make signoff` still ends nonzero
(exit 2), on one project check: the clock report's insertion and skew targets (*Open items*).
`runs/signoff.csv` holds run 22's figures for the frozen block (its `--record` rewrote the file
unchanged).

**Before run 22, the frozen block was signed off on run 21: `SIGNOFF PASS mpf`, 28 passed (commit 661469d records
its figures in `runs/signoff.csv`; `runs/run21_port_stages.rst`).** Run 21 is not a clean `make
signoff`: it is `make finish` at commit 15ef8c3 in the
checkout and build folder of run 15 (a clean clone of 028d664), whose stages up to the route ECO's
last round were run 19's and were up to date by content, so only the two new port stages, fill and
GDS ran. The port stages read the extracted SPEF before the constraints, as sign-off does, so that
the port delays count from sign-off's reference register, and swap cells to SLVT: the reset path
`rst_n` to `trig_ready` went from -11.4 ps to met, and the port register that was 61.9 ps from the
mean clock to 48.8 ps. Sign-off: setup at SS +7.9 ps, hold +3.9 ps at FF, port registers within
50.1 ps of the mean (limit 58.8), clock slew 47.4 ps at TT, no router, DRC or LVS violation, IR
drop 2.13%. The project's checks pass except the clock report, which now extracts the routed
database and finds 369.9 ps of insertion and 113.7 ps of skew at SS against the specification's
350 and 58 (until commit 03ee8f5 it read a global-route estimate that gave 220.9 and 69.5 ps).

**Before run 22, the kit-update ECO was signed off on run 20: `SIGNOFF PASS mpf-eco`, 29 passed
(`doc/eco.rst`).**
Run 20 ran the ECO stages of commit 1f47c07 and the port stages of commit fd873f7 in a checkout of
their own on a copy of run 19's final database (the frozen block before run 21's six port swaps):
6,475 banned `INVx1` became `INVx2`, every signal net was rerouted to 0 violations, and the last
round and port stages took setup at SS from -8.0 ps after the reroute to +4.1 ps. No banned
instance remains, and the `[frozen]` items found no change of ports, pins, outline or logic.
`signoff run --release` passes `mpf` on run 21 (29 passed, `runs/excerpts/run21_release.txt`);
and on run 20 `SIGNOFF PASS mpf-eco`, 30 passed (`runs/excerpts/run20_eco_release.txt`). These are
release-bar verdicts on staged builds; run 22 above is the first `make signoff` from a clean
checkout since release 1.0 to build both levels at one commit.

![Routed design, run 25](runs/mpf_layout.png)

The picture is the routed layout of run 25 (runs 21 and 22 drew a picture of the same
kind), drawn by `scripts/layout_image.tcl` (`make layout-picture`):
the SRAM outlines in the outer columns, and the top signal layers, M6 in blue and M7 in pink. The
bank buses cross the SRAM columns on M6 to reach the spine in the middle, whose logic now stays
between the 12 um channels of the two inner bank groups. Supply straps, fill and the lower layers
are hidden.

## Targets and results

Figures name their run. Frozen block figures are from run 25's sign-off (`SIGNOFF PASS mpf`,
release 1.2) where they name run 25, from run 21's (which run 22's clean rebuild, release 1.1, gave
again to the digit) where they name runs 21 or 22, and from run 13's (release 1.0, which run 15
repeated to the digit) where nothing later measured them. The ECO column is from run 25's sign-off
(`SIGNOFF PASS mpf-eco`, the kit-update ECO of run 25's frozen final database) where it names run
25, and otherwise from runs 22 and 20 as named.

| Target | Specification | Frozen `mpf` | ECO `mpf-eco` |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | met: +3.6 ps at SS (run 25); +7.9 ps (runs 21 and 22); run 19: -11.4 ps on 1 of 18,234 endpoints, the port path `rst_n` to `trig_ready`; run 17: -6.8 ps on 10; run 13: -25.1 ps on 10; run 6: -210.6 ps on 1,405 | met: +4.1 ps at SS (run 25); +3.4 ps (run 22); run 20: +4.1 ps; the frozen database reads -21.9 ps on the updated kit (flow extraction, runs 20 and 22); run 18: -56.8 ps |
| Hold, also at FF | no violation | met: +5.2 ps at FF, +9.7 ps at TT, +16.8 ps at SS (run 25); +3.9 ps at FF (runs 21 and 22); run 17: -9.4 ps at FF on 3 scan inputs | met: +6.6 ps at FF, +10.7 ps at TT, +17.6 ps at SS (run 25); +5.1 ps at FF (run 22); run 20: +4.7 ps at FF, +10.0 ps at TT, +13.0 ps at SS |
| Signal and clock slew | 320 ps; clocks 60 ps at TT | met at every corner, signal pins 0.274 ns at SS and clock pins 47.4 ps at TT at most (run 25; runs 19 and 21: clock pins 47.4 ps); run 17: clock pins 76.2 ps on 3; run 13: 53 signal pins over at SS and 6 at FF, clock pins 87.9 ps on 18 | met at every corner, signal pins 0.28 ns at SS at most, clock pins 48.2 ps at TT (run 25); run 22: 0.287 ns, 51.4 ps; run 20: 0.289 ns, 49.2 ps |
| Ring clock and scan shift | 100 MHz | met in both modes (runs 21 and 25) | met in both modes (runs 20, 22 and 25) |
| Port budgets (470 ps in, 530 ps out, ring 5 ns) | as specified | met: port registers within 27.8 ps of the mean clock, limit 58.8, no port path under 15 ps at SS (run 25); 50.1 ps and output setup +37.6 ps at SS (run 21); run 19: one register 61.9 ps from the mean and `rst_n` to `trig_ready` -11.4 ps | met: port registers within 28.4 ps of the mean clock (run 25); 51.3 ps, `rst_n` to `trig_ready` met (runs 20 and 22); output setup +34.8 ps (run 20) |
| Throughput | 2.0 cycles per trigger at most | 1.801 cycles per trigger, 7.0 lookups per trigger (bench `workload`, commit a805e59, and the same on the RTL of 73a5bb2) | no RTL change |
| Latency without contention | first 10 cycles, last 22 | 9 and 22 with the two-stage merger (bench `latency`, commit a805e59, and the same on the RTL of 73a5bb2) | no RTL change |
| Testbench quality | 90% lines and branches, mutants caught | 100% of 779 lines and 260 branches, every mutant caught (RTL of commit 73a5bb2 with its bench); 778 lines at commit a805e59 | no RTL change |
| SLVT share | 28% of cells at most | 16.1% of 78,886 cells (run 25); 15.9% of 79,724 (runs 19 and 21) | 15.9% of 79,854 cells (run 20) |
| Outline | 1.6:1 from 56% utilization | core 294.246 x 183.600 um, die 298.566 x 187.920 um (56,107 um2); synthesis fills 56.85%; 12 um channels and a 112.5 um spine inside it (run 13) | same outline |
| Size | about 50,000 logic cells | 61,166 cells from synthesis, 54,973 logic cells (run 13) | no logic change |
| Clock tree | 350 ps insertion, 58 ps skew at SS | met on run 30's signed-off final database (repaired RTL, not yet released): 295.2 ps and 43.2 ps at SS, extracted (`runs/excerpts/run30_project_checks.txt`). Release 1.2: insertion met, skew missed: 343.2 ps and 67.6 ps at SS on run 25's final database, extracted, after the route ECO split 13 buffer-only clock nets (47.6 ps after its detailed route); runs 21 and 22: 369.9 ps and 113.7 ps. Run 26 (commit 20072a8, no such splits): 330.0 ps and 48.3 ps on its final database, not yet signed off | not judged by the project's report (it reads the installed kit); sign-off's own figures: mean arrival 307.8 ps and 68.8 ps from earliest to latest register at SS (run 25); run 20: 310.6 ps and 117.1 ps |
| Power | none stated | 111.2 mW on the workload at TT, 94.8 mW of it in the SRAMs (runs 13, 21 and 25) | 111.5 mW on the workload at TT, 94.8 mW of it in the SRAMs (runs 20, 22 and 25) |
| Static IR drop | 3% per rail | 2.13% (14.9 mV), 4 x 4 bump checkerboard (runs 13, 21 and 25) | 2.02% (14.2 mV) (run 25); 2.03% (runs 20 and 22) |
| DRC, LVS, equivalence | clean | DRC, LVS, routing and equivalence pass, router 0 violations (run 25); pass (runs 19 and 21; run 19's router counted 4 shorts in its own last check that sign-off did not find); run 17: 3 M6 spacing violations; run 13: 2, and LVS failed on the one short | DRC, LVS, routing and equivalence pass; router 0 violations (runs 20, 22 and 25) |
| Banned cells after the kit-update ECO | none | 6,475 `INVx1` in run 19's frozen database, from which run 20 started; `scripts/banned_cells.py` fails on it | 0 of 78,944 cells in the final database and netlist (run 25); 0 of 79,854 (runs 20 and 22) |

The X and R path slacks and every SRAM timing figure rest on the typical-only SRAM view and are
estimates. The run records in `runs/` give the reports behind each figure.

## Using the repository

You need the tools of the machine image: OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off and judges every check.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` took 15 min 25 s from a clean clone of commit ab2343b with an empty HOME, beside run 30's kit-update ECO, on the machine of runs 27 to 30; 16 min 8 s at commit 78c145e beside run 30's detailed route; 16 min 49 s at commit a52aa8f beside run 28's detailed route; 28 min 20 s at commit a6aa9c2 beside run 26's last round, sign-off and kit-update ECO; 29 min 22 s at commit 05ae470 beside run 25's route ECO, and 25 min 11 s at commit 16c2935 beside its detailed route; 20 min 47 s at commit 4673f69 beside two sign-off runs; about 33 minutes at commit 59ecf35 on the slower machine of runs 15 and 16): model checks, sign-off function checks (lock, design, testbench, mutants, coverage), four-state reset check, then the flow through placement with its checks and the early sign-off run |
| `make place` | synthesis through detailed placement into `build/flow/mpf` |
| `make report` | placed timing, X and R paths, unit-to-unit slack and a congestion estimate |
| `make scan_stitch cts cts_hold cts_repair global_route route_fix route_hold route_repair detail_route route_eco route_eco_port_hold finish` | the back-end stages: scan chains, clock trees, hold repair at FF and then at SS (one corner a session), global routing, repair with global-route parasitics (clock buffers back at their loads, a tie cell for each constant load and slew at SS, hold at FF, hold and a bounded setup repair at SS, then slew again), detailed routing in at most 15 iterations, the routed-database ECO, its last round and the port stages, fill and GDS |
| `make route_eco` | the routed-database ECO on the installed kit, one corner a session with the routed nets extracted (stages `route_eco_clock` to `route_eco_route`): clock nets over 50 ps at TT split between their tree buffer and a copy, slew and capacitance at SS with a 15% margin, hold at FF with a 10 ps margin, hold and setup at SS, then every signal net rerouted along its guides on 12 threads, and an FF report; the output is `build/flow/mpf/5_3_eco.odb`, the sessions' reports are in `build/flow/mpf/route_eco/reports` |
| `make route_eco_vt route_eco_last_hold route_eco_last_route route_eco_last` | the last round on the rerouted database, reading the reroute's SPEF (`build/flow/mpf/route_eco/4_route.spef`): LVT and SLVT swaps for setup at SS and hold at FF (port paths left alone), hold repair at FF with a 5 ps margin and a repeater on each net whose loads exceed the slew limit, then a route of the changed nets and of the reroute's violation nets among the kept wires, restarted with more nets unrouted after DRT-1231 or leftover violations (four attempts), and an FF report; the output is `build/flow/mpf/5_4_eco.odb`, the reports are in `build/flow/mpf/route_eco/last/reports`; the kit-update ECO ends in the same round (`eco_vt`, `eco_last_hold`, `eco_last_route`) |
| `make route_eco_port_setup route_eco_port_hold` | the port stages after the last round (`flow/eco_port.tcl`), one corner a session, reading the last round's extracted SPEF before the constraints as sign-off does: at SS, SLVT twins on each port path under 15 ps and on the clock buffers of each port register clocked more than 55 ps after the mean; at FF, each swap undone where hold through it is under 3 ps; the output is `build/flow/mpf/5_4_port.odb`, which fill and GDS read, and the kit-update ECO ends in the same two stages (`eco_port_setup`, `eco_port_hold`) |
| `make views` | hand-off views of the frozen block in `build/flow/mpf/views`: abstract LEF (`mpf.lef`), netlist (`mpf.v`), SPEF (`mpf.spef`), the SDC of each mode (`mpf.sdc` functional, `mpf_shift.sdc`) and a Liberty model (`mpf_slow.lib`, `mpf_typical.lib`, `mpf_fast.lib`) for each corner, each written in a session of its own; the GDS is `build/flow/mpf/final.gds` |
| `make eco_views` | the same views of the ECO from the updated kit, in `build/flow/mpf-eco/views`, each corner's Liberty model in a session of its own; the ECO's GDS is `build/flow/mpf-eco/final.gds` |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run signoff/mpf.toml`, the project's own checks (bump list, scan shift, four-state reset, SLVT share, floorplan and scan targets, clock tree targets), each run even when another fails, and then the kit-update ECO with `signoff run signoff/mpf_eco.toml`; it ends nonzero if any of them fails |
| `make scan-shift` | shifts a pattern through every chain of the final netlist |
| `make check-interface-notes` | two cases of the interface notes in a bench of their own (`tb/mpf_iface_tb.sv`): `ring_out_first` low whenever `ring_out_valid` is low, and a snapshot under way across a core reset; both pass since commit 73a5bb2, and the sign-off bench runs the same cases |
| `CLOCK_DB=... openroad -exit -no_init scripts/clock_net_slew.tcl` | lists the clock nets of a globally routed database whose sinks see more than 55 ps of slew at TT, with each driver's place against its loads |
| `CLOCK_DB=... openroad -exit -no_init scripts/setup_skew.tcl` | groups the failing setup endpoints of a globally routed database into families, with the clock skew that each family carries (launch late arrival less capture early arrival, SS) |
| `CLOCK_DB=... GATE_PATTERN='u_merge/*' openroad -exit -no_init scripts/gate_arrivals.tcl` | lists each clock gate's registers with their mean clock arrival, the gate's own arrival, their worst capture and launch slack and the tree builder's delay buffers in front of the gate |
| `CLOCK_DB=... [TRIAL_OUTPUT=...] openroad -exit -no_init scripts/clock_balance_trial.tcl` | clock tree balance trial on a tree-stage database: takes out the builder's delay buffers on `clk` (`TRIAL_REMOVE`), adds whole buffers at early subtrees up to a skew goal (`TRIAL_SKEW`, 35 ps), and prints register arrivals and slack before and after with the placement estimate (run 23); it runs the balance of `flow/clock_balance.tcl`, which the tree stage runs since commit 378263b |
| `CLOCK_DB=... FIT_OUTPUT=... [FIT_SPEF=...] openroad -exit -no_init scripts/clock_estimate_fit.tcl`, then `scripts/clock_estimate_fit.py FOLDER` | register clock arrivals of `clk` at SS on a routed database, from its SPEF or from the placement estimate over a grid of clock wire R and C, and their comparison by leaf net (run 24's fit of the balance's estimate) |
| `scripts/backend_trial.sh FOLDER [THREADS] [LAST_STAGE]` | runs the back-end stages from `cts_hold` to `global_route` or `detail_route` on a trial's `4_2_cts.odb` outside make, with the clock report after each route |
| `make power-sources` | copies the bump feed points of the power-grid stage into `signoff/mpf.toml` |
| `make kit` | writes the updated kit of the kit-update ECO into `build/kit` and fails unless it differs from the installed kit only by the banned cells and the M1 to M4 capacitance |
| `make banned-cells` | counts banned cells in the ECO's database (`build/flow/mpf-eco/final.odb`), or in the `.odb`, `.def` or `.v` given as `BANNED_DESIGN`, and fails on any |
| `make eco` | runs the kit-update ECO on the frozen final database into `build/flow/mpf-eco` and ends in the banned-cell count of its final database and netlist |
| `make eco-signoff` | `make eco` and `make eco_views`, then `signoff run signoff/mpf_eco.toml` |
| `CROSS_DB=... openroad -exit -no_init scripts/spine_crossings.tcl` | cell area of each unit in and out of the spine, and the signal nets across the two spine-side SRAM columns by driver unit and region, on any placed database |
| `CORRELATION_DB=... openroad -exit -no_init scripts/parasitics_correlation.tcl` | times the 20 worst setup endpoints of one database with the placement estimate, global-route parasitics and, given a SPEF, extracted parasitics, and lists the nets whose wire delay grows most |
| `python3 scripts/check_register_map.py` | compares the register map of `doc/registers.rst` with the RTL and the testbench's ring accesses (part of `make ci`) |

The kit-update ECO, its stages and its trial are described in `doc/eco.rst`.

Each stage reruns only when the content of its inputs changes. `build/` is ignored, and every
result is rebuilt from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, the four-state reset check, the scan shift test and simulation models |
| `model/` | the reference model, its self-checks, the scheduler queueing model and the case generator |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `constraints/` | one SDC per mode and the clock-crossing bounds |
| `flow/` | synthesis settings and the project's OpenROAD stages |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, reset, scan shift) |
| `doc/` | specification, interface, registers, integration notes, design review and the ECO account |
| `runs/` | the table of runs, run records, report excerpts and layout pictures |

## Open items

- The clock tree of release 1.2 (run 25) misses the skew target at SS on the extracted final
  database (67.6 ps against 58, insertion 343.2 ps), after the route ECO split buffer-only clock
  nets; commit 20072a8 splits only nets with a slow register, gate or SRAM clock pin. Run 30's
  signed-off final database meets both targets (295.2 ps and 43.2 ps), and every project check of
  its `make signoff` passed; the pending row for the tree targets is removed. Release 1.2 itself
  keeps the miss until a release carries run 30's layout.
- The last round's route: in run 19 the router's own check ended with 4 shorts on the input nets of
  three new hold buffers packed between earlier ones, through four attempts (sign-off's routing,
  DRC and LVS checks found none). Runs 22 and 25 ended their last rounds at 0 violations; placing
  the round's buffers away from the first round's hold buffers is untried.
- `make signoff` at commit 488b1ba (run 25, release 1.2) ends with exit status 2 because the clock
  report fails on skew (above); both sign-off verdicts pass, and so does `signoff run --release` on
  both (`runs/excerpts/run25_release.txt`, `runs/excerpts/run25_eco_release.txt`).
- The RTL repairs of commit 73a5bb2 (I1 to I4) are signed off at the frozen level only (run 30);
  the kit-update ECO of run 30's frozen database, its sign-off and the release runs of both levels
  are still to come, and release 1.2 carries the frozen RTL with all four faults.
