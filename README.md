# Banyoles-MPF

Banyoles-MPF (`mpf`) is a memory-side Markov prefetcher for one DDR5 channel. It watches the
channel's demand misses, learns in a 4,096-entry table held in sixteen 256x128 SRAMs which lines
follow each line, and sends prefetches for a tree of up to ten likely successors of every miss. It
is one flat ASAP7 block of about 50,000 logic cells, clocked at 850 MHz, with a register ring on
its own 100 MHz clock for configuration and event counters.

**Last release: 1.2, commit 488b1ba, built by run 25, signed off at both levels, on the RTL before
the repairs below (`runs/releases.rst` gives it and the earlier releases, with what each left
open).**

**The repaired RTL of commit 73a5bb2 is signed off at both levels on run 31, and not yet
released.** Commit 73a5bb2 mends four faults of the RTL of release 1.2 (design review, *Faults of the
frozen RTL*, I1 to I4); the sign-off bench has a case for each that fails on the old RTL and passes
on the new one. The repairs are laid out by a new run from the repaired RTL, not by an ECO, so no
ECO patch or metal-change script was written for them. Run 31 is `make signoff` from a clean
checkout of commit 0501068 with an empty build folder (`runs/run31_rebuild.rst`): its frozen block
ends `SIGNOFF PASS mpf`, 29 passed, both in the sign-off that `make signoff` runs and under
`signoff run --release` (`runs/excerpts/run31_signoff.txt`, `runs/excerpts/run31_release.txt`), with
run 30's figures to the digit, and every project check of `make signoff` passes on its final
database, the clock tree targets among them (`runs/excerpts/run31_project_checks.txt`). The same `make signoff`
then runs the kit-update ECO on that final database. Its stages ended at 0 routing
violations, 0 banned cells and, in the flow's own reading, +4.4 ps of setup at SS and +6.4 ps of
hold at FF (`runs/run31_rebuild.rst`); `signoff run signoff/mpf_eco.toml --record` on it ended `SIGNOFF PASS mpf-eco: 29 passed` and wrote its figures
into `runs/signoff.csv` (`runs/excerpts/run31_eco_record.txt`); `make signoff`'s own ECO
sign-off was still running when this was written, and no release run has been made at the ECO
level. The ECO column below is
still release 1.2's until then.

![Routed design, run 31](runs/mpf_layout.png)

The picture is the routed layout of run 31, drawn by `scripts/layout_image.tcl` (`make
layout-picture`): the SRAM outlines in the outer columns, and the top signal layers, M6 in blue and
M7 in pink. The bank buses cross the SRAM columns on M6 to reach the spine in the middle, whose
logic stays between the 12 um channels of the two inner bank groups. Supply straps, fill and the
lower layers are hidden.

## Targets and results

The frozen column is run 31 (the repaired RTL): `signoff run signoff/mpf.toml --release` and the
project's checks on its final database (`runs/excerpts/run31_release.txt`,
`runs/excerpts/run31_project_checks.txt`). The ECO column is run 25 (release 1.2, the RTL before
the repairs), until the kit-update ECO of run 31's frozen database is signed off. Earlier runs'
figures are in `runs/runs.rst` and the run records.

| Target | Specification | Frozen `mpf` (run 31, repaired RTL) | ECO `mpf-eco` (run 25, release 1.2) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | met: +6.2 ps at SS | met: +4.1 ps at SS |
| Hold, also at FF | no violation | met: +10.4 ps at FF, +19.3 ps at TT, +25.3 ps at SS | met: +6.6 ps at FF, +10.7 ps at TT, +17.6 ps at SS |
| Signal and clock slew | 320 ps; clocks 60 ps at TT | met at every corner, signal pins 0.283 ns at SS and clock pins 36.1 ps at TT at most | met at every corner, signal pins 0.28 ns at SS and clock pins 48.2 ps at TT at most |
| Ring clock and scan shift | 100 MHz | met in both modes | met in both modes |
| Port budgets (470 ps in, 530 ps out, ring 5 ns) | as specified | met: port registers of `clk` within 13.1 ps of the mean clock at SS (limit 58.8), output setup +40.7 ps at SS | met: port registers within 28.4 ps of the mean clock |
| Throughput | 2.0 cycles per trigger at most | 1.801 cycles per trigger, 7.0 lookups per trigger (bench `workload`) | no RTL change |
| Latency without contention | first 10 cycles, last 22 | 9 and 22 (bench `latency`) | no RTL change |
| Testbench quality | 90% lines and branches, mutants caught | 100% of 779 lines and 260 branches; 30 of 30 mutants caught, 20 of 20 in control logic, 2 set aside by the command's rule | no RTL change |
| SLVT share | 28% of cells at most | 16.5% of 76,573 cells | not counted on run 25's ECO; 15.9% of 79,854 cells on run 20's |
| Outline | 1.6:1 from 56% utilization | core 294.246 x 183.600 um, die 298.566 x 187.920 um (56,107 um2); synthesis fills 56.82%; 12 um channels and a 112.5 um spine inside it | same outline |
| Size | about 50,000 logic cells | 60,981 cells from synthesis; 54,807 cells without buffers and ties in sign-off's count | no logic change |
| Clock tree | 350 ps insertion, 58 ps skew at SS | met: 295.2 ps of insertion and 43.2 ps of skew at SS, extracted | not judged by the project's report (it reads the installed kit); sign-off's own figures: mean arrival 307.8 ps and 68.8 ps from earliest to latest register at SS |
| Power | none stated | 110.9 mW on the workload at TT, 95.1 mW of it in the SRAMs (39.1 mW from their Liberty view and 3.5 mW each from the specification's limits) | 111.5 mW, 94.8 mW of it in the SRAMs |
| Static IR drop | 3% per rail | 2.14% on VSS (15.0 mV), 2.06% on VDD (14.4 mV), 4 x 4 bump checkerboard | 2.02% (14.2 mV) |
| DRC, LVS, equivalence | clean | DRC, LVS, routing and equivalence pass, router 0 violations | DRC, LVS, routing and equivalence pass, router 0 violations |
| Banned cells after the kit-update ECO | none | not judged on the frozen block | 0 of 78,944 cells in the final database and netlist |

The X and R path slacks and every SRAM timing figure rest on the typical-only SRAM view and are
estimates. The run records in `runs/` give the reports behind each figure.

## Using the repository

You need the tools of the machine image: OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off and judges every check.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` took 34 min 13 s from a clean clone of commit a58419c with an empty HOME, beside run 31's sign-off and kit-update ECO, on the machine of run 31; 29 min 4 s at commit 0501068 beside its placement and tree stages; 15 min 25 s at commit ab2343b on the faster machine of runs 27 to 30): model checks, sign-off function checks (lock, design, testbench, mutants, coverage), four-state reset check, then the flow through placement with its checks and the early sign-off run |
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
| `make check-interface-notes` | two cases of the interface notes in a bench of their own (`tb/mpf_iface_tb.sv`): `ring_out_first` low whenever `ring_out_valid` is low, and a snapshot under way across a core reset; the sign-off bench runs the same cases |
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

- The kit-update ECO of the repaired RTL's frozen database: run 31's record run passed it (above),
  but `make signoff`'s own ECO sign-off had not ended when this was written, and the release runs
  of both levels at one commit, release 1.3 and the targets table's ECO column from run 31 are still
  to come. The ECO account describes run 20's ECO, with run 22's figures.
- Run 31's figures are this machine's: stages repeat exactly at `THREADS` 8 on one machine, and
  each new machine has so far given the same figures (run 22 gave run 21's, run 31 gave run 30's),
  which is not guaranteed.
- The snapshot window of I2 (design review, *Faults of the frozen RTL*): if the core is reset just
  after it acknowledged a snapshot, a core released within the two `clk` edges in which the ring's
  dropped request crosses copies the cleared counters while the ring's valid flag is set, and a
  counter read in that window can mix old and cleared values. Found by reasoning; no test covers it.
- The last round's route: in run 19 the router's own check ended with 4 shorts on the input nets of
  three new hold buffers packed between earlier ones (sign-off's routing, DRC and LVS checks found
  none). Later runs ended their last rounds at 0 violations; placing the round's buffers away from
  the first round's hold buffers is untried.
- The SRAM macro has a typical view only, so every SRAM path slack and the SRAMs' share of power and
  IR drop are estimates, and sign-off's LVS and DRC take the SRAMs as black boxes from their LEF.
