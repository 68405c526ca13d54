# Banyoles-MPF

Banyoles-MPF (`mpf`) is a memory-side Markov prefetcher for one DDR5 channel. It watches the
channel's demand misses, learns in a 4,096-entry table held in sixteen 256x128 SRAMs which lines
follow each line, and sends prefetches for a tree of up to ten likely successors of every miss. It
is one flat ASAP7 block of about 50,000 logic cells, clocked at 850 MHz, with a register ring on
its own 100 MHz clock for configuration and event counters.

![Routed design, run 6](runs/mpf_layout.png)

The picture is run 6's routed layout, drawn by `scripts/layout_image.tcl` (`make layout-picture`):
the SRAM outlines in the outer columns, and the top signal layers, M6 in blue and M7 in pink. The
bank buses cross the SRAM columns on M6 to reach the spine in the middle. Supply straps, fill and the
lower layers are hidden.

**Status: not signed off.** Run 6 (`make signoff` from a clean checkout, commit 02cd947) reaches a
verdict on every check in both modes: `SIGNOFF FAIL`, 24 checks pass (DRC, equivalence, gate-level
simulation, crossings, power, static drop among them); routing and LVS fail on 53 router violations
in one spot over the SRAM of bank 9; setup (-210.6 ps at SS), hold (-3.1 ps at FF), clock slew
(10 pins) and signal slew (182 pins at SS) are open. Each miss stands in `signoff/pending`;
`runs/run6_signoff.rst` and `runs/run5_release.rst` give the diagnosis. The picture above is run 6.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | -210.6 ps setup slack on 1,405 of 17,606 endpoints, extracted | run 6 sign-off |
| Hold, also at FF | no violation | -3.1 ps at FF on 9 endpoints, extracted | run 6 sign-off |
| Ring clock and scan shift | 100 MHz | met in both modes; the hold misses above also show in shift mode | run 4 sign-off |
| Port budgets (470 ps in, 530 ps out, ring 5 ns) | as specified | met but for `rst_n` to `trig_ready`, 11.3 ps short at SS; port registers clocked at 366 to 400 ps at SS | run 4 sign-off |
| Throughput | 2.0 cycles per trigger at most | 1.801 cycles per trigger, 7.0 lookups per trigger | bench `workload`, run 4 sign-off |
| Latency without contention | first 10 cycles, last 22 | 8 and 21 | bench `latency`, run 4 sign-off |
| Testbench quality | 90% lines and branches, mutants caught | 100% of 767 lines and 258 branches, no exclusion; every mutant caught | run 4 sign-off |
| SLVT share | 28% of cells at most | 19.2% of 73,306 cells on the final database | run 4, `scripts/slvt_share.py` |
| Outline | 1.6:1 from 56% utilization | fixed at RTL freeze: core 294.246 x 183.600 um (1.603, 56.1%), die 298.566 x 187.920 um | run 4 |
| Size | about 50,000 logic cells | 52,045 logic cells, 57,943 with buffers and ties (`MERGE_DEPTH` 28) | run 4 sign-off |
| Power | none stated | 109.2 mW on the workload at TT, SRAMs at 3.5 mW each | run 4 sign-off |
| Static IR drop | 3% per rail | 1.98% on VDD, 2.15% on VSS, fed from a 4 x 4 bump checkerboard (4.84% and 5.74% from a 4 x 2 array) | run 4 layout, `power` and `ir` checks |
| DRC, LVS, equivalence | clean | pass | run 4 sign-off |
| Banned cells after the kit-update ECO | none | none in the ECO's repaired database, before its detailed route (the frozen database holds 6,175, all INVx1) | ECO trial on run 6, `scripts/banned_cells.py` |

The X and R path slacks and every SRAM timing figure rest on the typical-only SRAM view and are
estimates. The run records in `runs/` give the reports behind each figure.

## Using the repository

You need the tools of the machine image: OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off and judges every check.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 22 minutes from a clean checkout, with an empty HOME, on the machine of run 6): model checks, sign-off function checks (lock, design, testbench, mutants, coverage), four-state reset check, then the flow through placement with its checks and the early sign-off run |
| `make place` | synthesis through detailed placement into `build/flow/mpf` |
| `make report` | placed timing, X and R paths, unit-to-unit slack and a congestion estimate |
| `make scan_stitch cts cts_hold cts_repair global_route route_fix route_hold route_repair detail_route finish` | the back-end stages: scan chains, clock trees, hold repair at FF and then at SS (one corner a session), global routing, repair with global-route parasitics (clock buffers back at their loads, a tie cell for each constant load and slew at SS, hold at FF, hold and a bounded setup repair at SS, then slew again), detailed routing in at most 15 iterations, fill and GDS |
| `make views` | hand-off views in `build/flow/mpf/views`: abstract LEF, netlist, SPEF, SDC and a Liberty model for each corner, each written in a session of its own |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run signoff/mpf.toml` and the project's own checks (scan shift, four-state reset, SLVT share, floorplan and scan targets, clock skew at the port registers, bump list) |
| `make scan-shift` | shifts a pattern through every chain of the final netlist |
| `CLOCK_DB=... openroad -exit -no_init scripts/clock_net_slew.tcl` | lists the clock nets of a globally routed database whose sinks see more than 55 ps of slew at TT, with each driver's place against its loads |
| `CLOCK_DB=... openroad -exit -no_init scripts/setup_skew.tcl` | groups the failing setup endpoints of a globally routed database into families, with the clock skew that each family carries (launch late arrival less capture early arrival, SS) |
| `CLOCK_DB=... GATE_PATTERN='u_merge/*' openroad -exit -no_init scripts/gate_arrivals.tcl` | lists each clock gate's registers with their mean clock arrival, the gate's own arrival, their worst capture and launch slack and the tree builder's delay buffers in front of the gate |
| `make power-sources` | copies the bump feed points of the power-grid stage into `signoff/mpf.toml` |
| `make kit` | writes the updated kit of the kit-update ECO into `build/kit` and fails unless it differs from the installed kit only by the banned cells and the M1 to M4 capacitance |
| `make banned-cells` | counts banned cells in the ECO's database (`build/flow/mpf-eco/final.odb`), or in the `.odb`, `.def` or `.v` given as `BANNED_DESIGN`, and fails on any |
| `make eco` | runs the kit-update ECO on the frozen final database into `build/flow/mpf-eco` and ends in the banned-cell count of its final database and netlist |
| `make eco-signoff` | `make eco`, then `signoff run signoff/mpf_eco.toml` |

The kit update (`scripts/kit_update.py`) reads the flow's LVT and SLVT Liberty files at SS, TT and
FF. It bans inverters and buffers below x2 drive, found by their function and the drive in their
name, and AOI and OAI cells with six or more input pins: 42 cells, 21 in each flavour. The hold
buffers HB1xp67 to HB4xp67 are banned as well, because they are buffers of xp67 drive and the
requirement makes no exception for delay cells. Run 6 holds none of them, because the flow sets
every `*xp*` cell dont-use. The banned cells stay in the Liberty with `dont_use : true` rather than
being deleted, so the frozen database, which instantiates them, can still be timed while the ECO
replaces them, and OpenROAD's repair leaves them out. The update fails if a cell list of the flow
(CTS buffers, scan and tie cells, the platform's buffer and hold cells) names a banned cell. The M1 to M4 capacitance rises 12% in `setRC.tcl` and in every
coupling and fringe value of those layers in `rcx_patterns.rules`. Note that the platform's M1 layer
capacitance is a placeholder of 1e-10, so the change on M1 only shows after extraction, and that the
placement estimate (`set_wire_rc`) is left as it is. `signoff/mpf_eco.toml` judges the ECO
against the updated kit.

The ECO (`flow/eco.mk`) starts from the frozen `build/flow/mpf/final.odb`, which the frozen flow's
`finish` stage builds, and changes none of the frozen flow's files. Every session reads the updated
kit (`flow/eco_kit.tcl`) at one corner. If the frozen final database is already in place, for
example copied from an earlier build, `make eco ECO_FROZEN_STAGE=` starts from it without
rebuilding it.

| Stage | Corner | Work | Result in `build/flow/mpf-eco` |
|---|---|---|---|
| `eco_before` | SS, FF | times the frozen database on the updated kit | `reports/0_frozen_*.rpt` |
| `eco_swap` | SS | removes the fill, swaps each banned cell for the allowed cell of the same name and flavour with the next larger drive, legalizes only the swapped cells, then repairs slew and capacitance | `1_swap.odb` |
| `eco_hold` | FF | repairs hold with a 10 ps margin | `2_hold.odb` |
| `eco_repair` | SS | repairs hold, then setup on the worst 2% of the failing endpoints with two passes each, then slew | `3_repair.odb` |
| `eco_route` | SS | routes every net without wires around the wires that stay, in at most 6 router iterations | `4_route.odb` |
| `eco_after` | FF | times the rerouted database | `reports/5_after_fast.rpt` |
| `eco_finish` | | fill, database, DEF, netlist and GDS | `final.*` |

While a session legalizes, every cell that it did not change is held in place. It then removes the
wires of the nets on the changed cells' pins and adds them to the global route
(`global_route -start_incremental` and `-end_incremental`). The routed nets are timed with
parasitics extracted by the updated rules, and the unrouted ones with the placement estimate.
A swap with no allowed like cell stops the ECO; that would be a banned AOI or OAI of six or more
inputs, of which run 6 holds none.

The trial on run 6's final database swapped 6,033 `INVx1_ASAP7_75t_L` and 142
`INVx1_ASAP7_75t_SL` (87 on clock nets) for INVx2 of the same flavour. The legalizer moved 1,590 of
them, by 0.22 um on average and 1.51 um at most, and no cell that the ECO left unchanged. The table
gives the timing before the detailed route, with the 14,587 nets that it still has to route
estimated from placement.

| | Frozen database, updated kit | After the swap and slew repair | After the hold and setup repairs |
|---|---|---|---|
| Setup WNS at SS | -243.9 ps | -234.6 ps | -180.0 ps |
| Setup TNS at SS | -188.6 ns | -174.8 ns | -95.6 ns |
| Failing setup endpoints at SS | 1,440 | 1,407 | 1,391 |
| Worst hold at FF | -2.3 ps (5 endpoints) | -3.9 ps (5 endpoints) | 7.9 ps |
| Pins over the slew limit at SS | 315 | 68 | 31 |
| Banned instances | 6,175 | 0 | 0 |

The repairs added 32 buffers for slew and 152 hold buffers, and the setup repair made 414 Vt swaps,
12 upsizes and one buffer.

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
| `doc/` | specification, interface, registers, integration notes and design review |
| `runs/` | the table of runs, run records, report excerpts and layout pictures |

## Open items

- Setup: -210.6 ps at SS (run 6), every failing path launching on the later clock: the merger
  entry gates' registers arrive up to 170 ps apart against the register tree. A fix needs one
  branch point for the merger's gates and registers and a shallower tree (`runs/run5_release.rst`).
- Routing and LVS: 53 router violations over the SRAM of bank 9 (M6 shorts between crossbar read
  buses and the context slots' gated clock roots); the router is bounded at 15 iterations.
- Clock slew (10 pins at TT), signal slew (182 pins at SS) and hold (9 scan inputs at FF, -3.1 ps).
- The ECO's detailed route does not finish. In the trial on run 6, with 14,587 nets to route
  among the kept wires, the router counted 2,566,264 violations at 60% of its first iteration
  after 16 minutes and was stopped by the system's out-of-memory handler at 22 GB. On run 6's
  unchanged final database the same router kept to the existing routes (45 violations at 40% of
  its first iteration). The router routes every net that has guides, so `eco_route` now keeps
  guides on the nets without wires only and puts the others back afterwards. That version has not
  been run, and neither have `eco_after` and `eco_finish`, so the ECO has no final database, GDS
  or sign-off run yet.
