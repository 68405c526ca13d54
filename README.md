# Banyoles-MPF

Banyoles-MPF (`mpf`) is a memory-side Markov prefetcher for one DDR5 channel. It watches the
channel's demand misses, learns in a 4,096-entry table held in sixteen 256x128 SRAMs which lines
follow each line, and sends prefetches for a tree of up to ten likely successors of every miss. It
is one flat ASAP7 block of about 50,000 logic cells, clocked at 850 MHz, with a register ring on
its own 100 MHz clock for configuration and event counters.

![Placed design, run 3](runs/run3_placed.png)

The picture is run 3's placed design, coloured by unit: SRAMs dark grey in four bank groups, the
merger red, the rank units orange, the tree contexts green, the scheduler blue, the crossbar purple.

**Status: not signed off.** The design is placed; clock tree, routing, GDS and the full sign-off
run have not been completed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | +5.4 ps setup slack, placement parasitics, ideal clocks | run 3, commit d2abba3 |
| Hold, also at FF | no violation | +11.4 ps at SS, ideal clocks; FF not measured | run 3 |
| Ring clock and scan shift | 100 MHz | constrained; no slack measured yet | early sign-off, run 3 |
| Port budgets (470 ps in, 530 ps out, ring 5 ns) | as specified | SDC accepted by the early sign-off run in both modes | early sign-off, run 3 |
| Throughput | 2.0 cycles per trigger at most | 1.801 cycles per trigger, 7.0 lookups per trigger | bench `workload`, commit ac0157e |
| Latency without contention | first 10 cycles, last 22 | 8 and 21 | bench `latency`, commit ac0157e |
| Testbench quality | 90% lines and branches, mutants caught | coverage passed; 30 of 30 and 20 of 20 mutants caught | sign-off function checks, commit b3f691f |
| SLVT share | 28% of cells at most | 21.6% of 58,712 cells | run 3 |
| Outline | 1.6:1 from 56% utilization | 293.06 x 183.60 um core, 1.596, 55.9% | run 3 |
| Size | about 50,000 logic cells | 49,814 logic cells (`MERGE_DEPTH` 28) | run 3 synthesis |
| Static IR drop | 3% per rail | not measured | |
| Banned cells after the kit-update ECO | none | ECO not run | |

The X and R path slacks and every SRAM timing figure rest on the typical-only SRAM view and are
estimates. The run records in `runs/` give the reports behind each figure.

## Using the repository

You need the tools of the machine image: OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off and judges every check.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 27 minutes from a clean checkout): model checks, sign-off function checks (lock, design, testbench, mutants, coverage), four-state reset check, then the flow through placement with its checks and the early sign-off run |
| `make place` | synthesis through detailed placement into `build/flow/mpf` |
| `make report` | placed timing, X and R paths, unit-to-unit slack and a congestion estimate |
| `make scan_stitch cts global_route detail_route finish` | the back-end stages (written, not yet closed) |
| `make scan-shift` | shifts a pattern through every chain of the final netlist |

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

- Clock tree, routing, GDS, hand-off views and the full sign-off run (both modes, all corners).
  The first trials are recorded in `runs/backend_trials.rst`.
- Static IR drop with the bump array, power from the workload, DRC, LVS, equivalence and crossings:
  not run yet.
- The locked size ceiling (`cells = 100000`) is twice the specification's planned size; it stands in
  `signoff/pending` and the design holds itself to the plan.
- The kit-update ECO has not started.
