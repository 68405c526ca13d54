name = "mpf-eco"
include = "signoff/mpf.limits.toml"
design = "design.json"

# A flat block of 70,000 cells with sixteen SRAMs: give each tool three times its default time-out
patience = 3

# The ECO changes no logic, so the frozen block's synthesis stays the reference for equivalence.
[files]
synth = "build/flow/mpf/1_synth.v"
odb = "build/flow/mpf-eco/final.odb"
gds = "build/flow/mpf-eco/final.gds"

# Updated kit, written by make kit
[platform]
lef = [
  "build/kit/lef/asap7_tech_1x_201209.lef",
  "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/kit/lef/fakeram_256x128.lef",
]

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# Start from the frozen layout. Ports, pin shapes and order, the outline and the logic must not
# change; the logic may differ only by sizes and buffers, which is how every banned inverter and
# buffer is replaced. The netlist, clock tree, placement and base layers are left free, because
# sizing the 6,175 banned INVx1 of run 6 (87 of them on clock nets) changes cells and moves
# neighbours, and repair may add buffers.
[frozen]
start = "build/flow/mpf/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "a banned AOI or OAI of six or more inputs has no like cell and would be an exception of logic; run 6 holds none, so no cell is excepted"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mpf_func.sdc", "constraints/mpf_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpf_shift.sdc", "constraints/mpf_crossings.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan, and the chains are stitched after global placement"

# Requests from the ring, each into an mpf_sync of the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs*transfer_request", "u_regs*snapshot_request"]
reason = "four-phase requests of the configuration transfer and the counter snapshot"

# Answers from the core, each into an mpf_sync of the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config*transfer_acknowledge", "u_core_config*snapshot_acknowledge", "u_core_config*core_configured"]
reason = "four-phase acknowledges and the level that the core holds a configuration"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_regs*transfer_*"]
reason = "transfer register, loaded only while no request is up and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters*snapshot"]
reason = "snapshot bank, copied only on a new request and read while the flag set by the synchronized acknowledge is up"

# Reset pins, each driven from a flop on its own clock outside the block, so
# both are timed as inputs (the specification's integration requirement)
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Clock pins, each driven by the chip's clock buffer, and the scan enable
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

# Scan data, on the trigger budgets in functional mode and half the period in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Functional ports keep their functional budgets while scan shifts
[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pf_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[power]
# Bumps in a 4 x 2 checkerboard of VDD and VSS over the core, each fed as three points on every
# M9 strap of its net under a 16 um pad. The lists are generated: scripts/power_sources.py copies
# them from 2_6_power_sources.txt, which the power-grid stage (flow/pdn.tcl) writes for the current
# outline (make power-sources; CI fails when they differ).
sources.VDD = [
  ["M9", 42.660, 17.110],
  ["M9", 42.660, 25.110],
  ["M9", 42.660, 33.110],
  ["M9", 31.860, 17.110],
  ["M9", 31.860, 25.110],
  ["M9", 31.860, 33.110],
  ["M9", 42.660, 108.910],
  ["M9", 42.660, 116.910],
  ["M9", 42.660, 124.910],
  ["M9", 31.860, 108.910],
  ["M9", 31.860, 116.910],
  ["M9", 31.860, 124.910],
  ["M9", 118.260, 63.010],
  ["M9", 118.260, 71.010],
  ["M9", 118.260, 79.010],
  ["M9", 107.460, 63.010],
  ["M9", 107.460, 71.010],
  ["M9", 107.460, 79.010],
  ["M9", 118.260, 154.810],
  ["M9", 118.260, 162.810],
  ["M9", 118.260, 170.810],
  ["M9", 107.460, 154.810],
  ["M9", 107.460, 162.810],
  ["M9", 107.460, 170.810],
  ["M9", 193.860, 17.110],
  ["M9", 193.860, 25.110],
  ["M9", 193.860, 33.110],
  ["M9", 183.060, 17.110],
  ["M9", 183.060, 25.110],
  ["M9", 183.060, 33.110],
  ["M9", 193.860, 108.910],
  ["M9", 193.860, 116.910],
  ["M9", 193.860, 124.910],
  ["M9", 183.060, 108.910],
  ["M9", 183.060, 116.910],
  ["M9", 183.060, 124.910],
  ["M9", 258.660, 63.010],
  ["M9", 258.660, 71.010],
  ["M9", 258.660, 79.010],
  ["M9", 258.660, 154.810],
  ["M9", 258.660, 162.810],
  ["M9", 258.660, 170.810],
]
sources.VSS = [
  ["M9", 37.260, 63.010],
  ["M9", 37.260, 71.010],
  ["M9", 37.260, 79.010],
  ["M9", 37.260, 154.810],
  ["M9", 37.260, 162.810],
  ["M9", 37.260, 170.810],
  ["M9", 112.860, 17.110],
  ["M9", 112.860, 25.110],
  ["M9", 112.860, 33.110],
  ["M9", 112.860, 108.910],
  ["M9", 112.860, 116.910],
  ["M9", 112.860, 124.910],
  ["M9", 188.460, 63.010],
  ["M9", 188.460, 71.010],
  ["M9", 188.460, 79.010],
  ["M9", 188.460, 154.810],
  ["M9", 188.460, 162.810],
  ["M9", 188.460, 170.810],
  ["M9", 264.060, 17.110],
  ["M9", 264.060, 25.110],
  ["M9", 264.060, 33.110],
  ["M9", 253.260, 17.110],
  ["M9", 253.260, 25.110],
  ["M9", 253.260, 33.110],
  ["M9", 264.060, 108.910],
  ["M9", 264.060, 116.910],
  ["M9", 264.060, 124.910],
  ["M9", 253.260, 108.910],
  ["M9", 253.260, 116.910],
  ["M9", 253.260, 124.910],
]

[routing]
top_layer = "M7"
top_supply_layer = "M9"
