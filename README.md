# Banyoles-MPF

Banyoles-MPF (`mpf`) is a memory-side Markov prefetcher for one DDR5 channel. It watches the
channel's demand misses, learns in a 4,096-entry table held in sixteen 256x128 SRAMs which lines
follow each line, and sends prefetches for a tree of up to ten likely successors of every miss. It
is one flat ASAP7 block of about 50,000 logic cells, clocked at 850 MHz, with a register ring on
its own 100 MHz clock for configuration and event counters.

**Release 1.0: commit 9822657, built by run 13 (`make signoff` from a clean checkout,
`runs/run13_release.rst`). Not signed off.** The frozen block ends `SIGNOFF OPEN` in run 15 (run
13's own run also failed its record check, which then held run 6's figures): setup at SS
misses by 25.1 ps on 10 endpoints, 53 pins exceed the signal slew limit at SS and 18 clock pins the
clock slew limit at TT, and the detailed router left 2 violations, one of them a short that LVS
sees. Hold, DRC, IR drop, power, equivalence, the bench, coverage and mutants pass. Run 15
(commit 028d664, `runs/run15_rerun.rst`) rebuilt the frozen block from a clean checkout on a new
machine to the same figures; `signoff run --release` on it ends `SIGNOFF FAIL` on the same five
items. The kit-update ECO is not signed off either: run 18 (`doc/eco.rst`) ends `SIGNOFF FAIL
mpf-eco` on setup (-56.8 ps at SS), clock slew, signal slew at FF, two SDC driver items and the
record check. `signoff/pending` lists every open item, and `runs/` gives the diagnosis of each.

**Run 17 (commit 2333abd, `runs/run17_route_eco.rst`) is the newest build of the frozen block and
is not signed off either.** It put the routed-database ECO into make's chain (a clock split of the
slow tree nets, slew, hold and setup repair with extracted parasitics, and a reroute of every
signal net) and ran from run 15's detailed route, whose stages were unchanged. Its sign-off:
setup at SS misses by 6.8 ps on 10 endpoints, hold misses by 9.4 ps at FF on 3 scan inputs, 3
clock pins exceed the clock slew limit at TT and 1 port register the port skew limit, and the
router left 3 M6 spacing violations; signal slew and LVS now pass. The project's checks pass
except the clock tree's skew (67.8 ps against 58). `signoff run signoff/mpf.toml --release` on
run 17's build with the pending rows of commit 009275e ends `SIGNOFF FAIL mpf`, 26 passed; failed
routing, slack and clocks.

![Routed design, run 17](runs/mpf_layout.png)

The picture is run 17's routed layout, drawn by `scripts/layout_image.tcl` (`make layout-picture`):
the SRAM outlines in the outer columns, and the top signal layers, M6 in blue and M7 in pink. The
bank buses cross the SRAM columns on M6 to reach the spine in the middle, whose logic now stays
between the 12 um channels of the two inner bank groups. Supply straps, fill and the lower layers
are hidden.

## Targets and results

Figures name their run. Frozen block figures are from run 13's sign-off (release 1.0), which run
15 repeated to the digit, and from run 17's sign-off where the route ECO changed them. The ECO column is run 13's ECO measured by the flow's own
extraction on the updated kit after its reroute (`doc/eco.rst`), since its sign-off run was lost;
none of it is a sign-off figure.

| Target | Specification | Frozen `mpf` | ECO `mpf-eco` |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | -6.8 ps on 10 of 18,234 endpoints, extracted (run 17); -25.1 ps on 10 (run 13); run 6: -210.6 ps on 1,405 | -51.5 ps on 28 endpoints after the reroute, flow extraction (run 13); the frozen database reads -65.0 ps on the updated kit |
| Hold, also at FF | no violation | -9.4 ps at FF on 3 scan inputs and -0.9 ps at TT on 1, met at SS (run 17); met in run 13: +2.4 ps at FF, +22.5 ps at SS | +7.9 ps at FF, +31.1 ps at SS, flow extraction (run 13) |
| Signal and clock slew | 320 ps; clocks 60 ps at TT | signal slew met at every corner; clock pins 76.2 ps on 3 of 7,983 at TT (run 17); run 13: 53 pins over at SS and 6 at FF, clock pins 87.9 ps on 18 | 12 pins over at SS and 14 at FF, flow extraction (run 13); clock slew not measured |
| Ring clock and scan shift | 100 MHz | met in both modes (run 13) | not run |
| Port budgets (470 ps in, 530 ps out, ring 5 ns) | as specified | met; `rst_n` to `trig_ready` +38.3 ps at SS; port registers within 58.6 ps of the mean clock, limit 58.8 (run 13); run 17: one port register 61.6 ps from the mean | not run |
| Throughput | 2.0 cycles per trigger at most | 1.801 cycles per trigger, 7.0 lookups per trigger (bench `workload`, commit a805e59) | no RTL change |
| Latency without contention | first 10 cycles, last 22 | 9 and 22 with the two-stage merger (bench `latency`, commit a805e59) | no RTL change |
| Testbench quality | 90% lines and branches, mutants caught | 100% of 778 lines and 260 branches, every mutant caught (commit a805e59) | no RTL change |
| SLVT share | 28% of cells at most | 16.0% of 79,341 cells (run 13) | not measured |
| Outline | 1.6:1 from 56% utilization | core 294.246 x 183.600 um, die 298.566 x 187.920 um (56,107 um2); synthesis fills 56.85%; 12 um channels and a 112.5 um spine inside it (run 13) | same outline |
| Size | about 50,000 logic cells | 61,166 cells from synthesis, 54,973 logic cells (run 13) | no logic change |
| Clock tree | 350 ps insertion, 58 ps skew at SS | 220.9 ps insertion, 67.8 ps skew at SS on the final database (run 17): skew missed by 9.8 ps; run 13: 219.2 ps and 60.3 ps | not measured |
| Power | none stated | 111.2 mW on the workload at TT, 94.8 mW of it in the SRAMs (run 13) | not measured |
| Static IR drop | 3% per rail | 2.13% (14.9 mV), 4 x 4 bump checkerboard (run 13) | not measured |
| DRC, LVS, equivalence | clean | DRC, LVS and equivalence pass, and the router left 3 M6 spacing violations (run 17); run 13: 2 violations, and LVS failed on the one short | router: 0 violations, GDS written (run 13); DRC, LVS and equivalence not run |
| Banned cells after the kit-update ECO | none | 6,490 `INVx1` in run 13's frozen database | 0 of 79,450 cells in the final database and netlist (run 13) |

The X and R path slacks and every SRAM timing figure rest on the typical-only SRAM view and are
estimates. The run records in `runs/` give the reports behind each figure.

## Using the repository

You need the tools of the machine image: OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off and judges every check.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes from a clean checkout with an empty HOME, at commit a2f85be on a machine shared with a flow run; about 33 minutes at commit 59ecf35 on the slower machine of runs 15 and 16): model checks, sign-off function checks (lock, design, testbench, mutants, coverage), four-state reset check, then the flow through placement with its checks and the early sign-off run |
| `make place` | synthesis through detailed placement into `build/flow/mpf` |
| `make report` | placed timing, X and R paths, unit-to-unit slack and a congestion estimate |
| `make scan_stitch cts cts_hold cts_repair global_route route_fix route_hold route_repair detail_route route_eco finish` | the back-end stages: scan chains, clock trees, hold repair at FF and then at SS (one corner a session), global routing, repair with global-route parasitics (clock buffers back at their loads, a tie cell for each constant load and slew at SS, hold at FF, hold and a bounded setup repair at SS, then slew again), detailed routing in at most 15 iterations, the routed-database ECO, fill and GDS |
| `make route_eco` | the routed-database ECO on the installed kit, one corner a session with the routed nets extracted (stages `route_eco_clock` to `route_eco_route`): clock nets over 50 ps at TT split between their tree buffer and a copy, slew and capacitance at SS with a 15% margin, hold at FF with a 10 ps margin, hold and setup at SS, then every signal net rerouted along its guides on 12 threads, and an FF report; the output is `build/flow/mpf/5_3_eco.odb`, the sessions' reports are in `build/flow/mpf/route_eco/reports` |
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

- Setup and hold (run 17): setup at SS misses by 6.8 ps on 10 endpoints into the scheduler; hold
  misses by 9.4 ps at FF (0.9 ps at TT) on 3 scan inputs of tree slot `g_context[4].g_slot[1]`,
  whose clock gate the route ECO made x2 and whose level-2 slot clock net it split. The hold
  session timed that net with the wire estimate before it was routed. The same slot's 3 registers
  see 76.2 ps of clock slew at TT (limit 60), and one register of slot `g_context[11].g_slot[1]`
  is 61.6 ps from the port registers' mean clock (limit 58.8). The split at the median had left a
  register about 70 um from its buffer; from commit ba2f07c the split cuts where both groups'
  boxes are smallest, which no reroute has tried yet. A last ECO stage on the rerouted database
  (hold repair with the routed clock extracted and an incremental route of the few changed nets)
  is not written.
- Routing (run 17): the full reroute along the guides ended with 3 M6 spacing violations between
  bank 11's read bus and the supply straps at x = 221.3 to 221.9 um, y = 121.6 to 122.0 um, after
  16 passes and 11,520 s; run 16's reroute of the same database had converged to none in 4,230 s.
  Runs 13 and 15 left 2 violations, one of them a short.
- The clock tree misses its skew target: 67.8 ps against 58 at SS in run 17, whose split of the
  slow level-4 tree nets made their registers earlier (60.3 ps in runs 13 and 15).
- The kit-update ECO is not signed off. Run 18 ran the ECO of commit 2f3e28e on a copy of run 15's
  final database: `SIGNOFF FAIL mpf-eco`, 25 passed; failed slack (setup at SS -56.8 ps on 30
  endpoints), clocks (the frozen block's 18 clock pins, now 92.4 ps, and one port register),
  electrical (4 pins at FF), sdc (the configuration's clock-pin drivers, corrected in commit
  3d6e296) and record (no `mpf-eco` row in `runs/signoff.csv`). Routing, DRC, LVS, IR drop and the
  frozen items pass, and no banned instance remains (`doc/eco.rst`); `signoff run --release` on it
  fails the same five checks. The ECO has not been run on run 17's database.
- The interface notes differ from the RTL in two corner cases, found by reading: a counter snapshot
  under way when the core is reset is acknowledged without copying the counters, and
  `ring_out_first` follows `ring_in_first` while `ring_out_valid` is low. Neither is tested.
