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

**Status: not signed off, no release.** Neither the frozen block nor the kit-update ECO is signed
off. The last complete sign-off is run 6 (`make signoff` from a clean checkout, commit 02cd947):
`SIGNOFF FAIL`, with setup, hold, slew, routing and LVS open. Run 8 (commit 46b401d) has the
two-stage merger and a new clock tree; it reached detailed routing with -195.9 ps of setup at SS
after the route repair (-14.5 ns in all, against run 6's -175.6 ps and -90.4 ns), but its router
did not converge on M6 over the SRAM columns beside the spine and was stopped, so it has no
sign-off. Run 11 (commit a2f85be) routes critical nets first with
resistance-aware layers, and after its route-fix step setup at SS has no failing endpoint on the
global-route estimate (+3.7 ps, from -292.2 ps in run 8). Its router did not converge on the same M6
demand that stopped run 8's (8,258 violations after four iterations) and was stopped. The ECO's repairs work on run 6's database but its
detailed route does not converge, so it has no GDS. `signoff/pending` lists every open item, and
`runs/` gives the diagnosis of each.

## Targets and results

Figures name their run. Frozen block figures are from run 6's sign-off unless stated; the ECO
column is run 9, the ECO on run 6's database, before its detailed route.

| Target | Specification | Frozen `mpf` | ECO `mpf-eco` |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | run 6: -210.6 ps on 1,405 of 17,606 endpoints, extracted; run 11: +5.1 ps on the global-route estimate after the route repair, not extracted | -180.0 ps, changed nets estimated (run 9); -243.9 ps for the frozen database on the updated kit |
| Hold, also at FF | no violation | run 6: -3.1 ps at FF on 9 endpoints, extracted | +7.9 ps at FF, changed nets estimated (run 9) |
| Ring clock and scan shift | 100 MHz | met in both modes (run 6) | not run |
| Port budgets (470 ps in, 530 ps out, ring 5 ns) | as specified | met; `rst_n` to `trig_ready` +44.2 ps at SS; port registers within 53.8 ps of the mean clock (run 6) | not run |
| Throughput | 2.0 cycles per trigger at most | 1.801 cycles per trigger, 7.0 lookups per trigger (bench `workload`, commit a805e59) | no RTL change |
| Latency without contention | first 10 cycles, last 22 | 9 and 22 with the two-stage merger (bench `latency`, commit a805e59) | no RTL change |
| Testbench quality | 90% lines and branches, mutants caught | 100% of 778 lines and 260 branches, every mutant caught (commit a805e59) | no RTL change |
| SLVT share | 28% of cells at most | 19.2% of 77,636 cells (run 6) | not measured |
| Outline | 1.6:1 from 56% utilization | core 294.246 x 183.600 um, die 298.566 x 187.920 um (56,107 um2); synthesis fills 56.85% (run 8) | same outline |
| Size | about 50,000 logic cells | 61,319 cells from synthesis with the two-stage merger (run 8); 57,892 in run 6 | no logic change |
| Clock tree | 350 ps insertion, 58 ps skew at SS | 259.4 to 378.0 ps, 118.6 ps skew, placement estimate (run 8) | not measured |
| Power | none stated | 109.4 mW on the workload at TT (run 6) | not measured |
| Static IR drop | 3% per rail | 2.52% worst rail, 4 x 4 bump checkerboard (run 6) | not measured |
| DRC, LVS, equivalence | clean | DRC and equivalence pass; LVS fails on the router's 53 violations (run 6) | no GDS |
| Banned cells after the kit-update ECO | none | 6,175 `INVx1` in run 6's database | 0 before the ECO's route (run 9) |

The X and R path slacks and every SRAM timing figure rest on the typical-only SRAM view and are
estimates. The run records in `runs/` give the reports behind each figure.

## Using the repository

You need the tools of the machine image: OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off and judges every check.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes from a clean checkout with an empty HOME, at commit a2f85be on a machine shared with a flow run): model checks, sign-off function checks (lock, design, testbench, mutants, coverage), four-state reset check, then the flow through placement with its checks and the early sign-off run |
| `make place` | synthesis through detailed placement into `build/flow/mpf` |
| `make report` | placed timing, X and R paths, unit-to-unit slack and a congestion estimate |
| `make scan_stitch cts cts_hold cts_repair global_route route_fix route_hold route_repair detail_route route_eco finish` | the back-end stages: scan chains, clock trees, hold repair at FF and then at SS (one corner a session), global routing, repair with global-route parasitics (clock buffers back at their loads, a tie cell for each constant load and slew at SS, hold at FF, hold and a bounded setup repair at SS, then slew again), detailed routing in at most 15 iterations, the routed-database ECO (`make route_eco`), fill and GDS |
| `make route_eco` | repair of the routed database with extracted parasitics (hold at FF with a 10 ps margin, slew and bounded setup at SS) and a reroute of the changed nets and of the nets that the detailed route left in a violation; `make finish` reads its result |
| `make views` | hand-off views of the frozen block in `build/flow/mpf/views`: abstract LEF (`mpf.lef`), netlist (`mpf.v`), SPEF (`mpf.spef`), the SDC of each mode (`mpf.sdc` functional, `mpf_shift.sdc`) and a Liberty model (`mpf_slow.lib`, `mpf_typical.lib`, `mpf_fast.lib`) for each corner, each written in a session of its own; the GDS is `build/flow/mpf/final.gds` |
| `make eco_views` | the same views of the ECO from the updated kit, in `build/flow/mpf-eco/views`, each corner's Liberty model in a session of its own; the ECO's GDS is `build/flow/mpf-eco/final.gds` |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run signoff/mpf.toml`, the project's own checks (bump list, scan shift, four-state reset, SLVT share, floorplan and scan targets, clock tree targets), each run even when another fails, and then the kit-update ECO with `signoff run signoff/mpf_eco.toml`; it ends nonzero if any of them fails |
| `make scan-shift` | shifts a pattern through every chain of the final netlist |
| `CLOCK_DB=... openroad -exit -no_init scripts/clock_net_slew.tcl` | lists the clock nets of a globally routed database whose sinks see more than 55 ps of slew at TT, with each driver's place against its loads |
| `CLOCK_DB=... openroad -exit -no_init scripts/setup_skew.tcl` | groups the failing setup endpoints of a globally routed database into families, with the clock skew that each family carries (launch late arrival less capture early arrival, SS) |
| `CLOCK_DB=... GATE_PATTERN='u_merge/*' openroad -exit -no_init scripts/gate_arrivals.tcl` | lists each clock gate's registers with their mean clock arrival, the gate's own arrival, their worst capture and launch slack and the tree builder's delay buffers in front of the gate |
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

- Setup at SS. After run 8's changes the worst paths run from the update unit's write bank into
  the scheduler's port select: the global router detoured the scheduler's nets around congestion
  in the spine on M2 and M3 (nets estimated at 24 to 28 um routed at 128 to 140 um). Routing the
  worst tenth of the nets first with resistance-aware layers read +7.6 ps on the same placement,
  and run 11 with that change had no failing endpoint after its route-fix step (global-route
  estimate; extraction was about 77 ps worse than that estimate in run 6). The tree contexts' gated registers arrive about 120 ps after
  the free registers they feed (`runs/run8_signoff.rst`).
- The clock tree misses its targets (378.0 ps insertion and 118.6 ps skew at SS in run 8).
- Routing and LVS: run 6's router left 53 violations over bank 9's SRAM, and run 8's did not
  converge (5,078 at its seventh iteration, half of them on M6): the bank buses fill M6 over the
  four SRAM columns beside the spine to 74 to 90%. The fix is a floorplan change inside the
  fixed outline, not yet designed (`runs/run8_signoff.rst`).
- Hold (run 6: 9 scan inputs at FF, -3.1 ps), clock slew (10 pins at TT) and signal slew (182 pins
  at SS) wait for the routed-database ECO, whose reroute does not converge yet (run 10).
- The kit-update ECO has no routed database, GDS, views or sign-off run: its detailed route
  diverges (run 9). Release 1.0 has not been made.
- The interface notes differ from the RTL in two corner cases, found by reading: a counter snapshot
  under way when the core is reset is acknowledged without copying the counters, and
  `ring_out_first` follows `ring_in_first` while `ring_out_valid` is low. Neither is tested.
