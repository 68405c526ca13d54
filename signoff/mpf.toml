include = "signoff/mpf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/mpf/1_synth.v"
odb = "build/flow/mpf/final.odb"
gds = "build/flow/mpf/final.gds"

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

[power]
# Bumps in a 4 x 2 checkerboard of VDD and VSS over the 296 x 186 um core, each fed as three points
# on every M9 strap of its net under a 16 um pad
sources.VDD = [
  ["M9", 42.660, 40.600],
  ["M9", 42.660, 48.600],
  ["M9", 42.660, 56.600],
  ["M9", 31.860, 40.600],
  ["M9", 31.860, 48.600],
  ["M9", 31.860, 56.600],
  ["M9", 118.260, 133.480],
  ["M9", 118.260, 141.480],
  ["M9", 118.260, 149.480],
  ["M9", 107.460, 133.480],
  ["M9", 107.460, 141.480],
  ["M9", 107.460, 149.480],
  ["M9", 193.860, 40.600],
  ["M9", 193.860, 48.600],
  ["M9", 193.860, 56.600],
  ["M9", 183.060, 40.600],
  ["M9", 183.060, 48.600],
  ["M9", 183.060, 56.600],
  ["M9", 258.660, 133.480],
  ["M9", 258.660, 141.480],
  ["M9", 258.660, 149.480],
]
sources.VSS = [
  ["M9", 37.260, 133.480],
  ["M9", 37.260, 141.480],
  ["M9", 37.260, 149.480],
  ["M9", 112.860, 40.600],
  ["M9", 112.860, 48.600],
  ["M9", 112.860, 56.600],
  ["M9", 188.460, 133.480],
  ["M9", 188.460, 141.480],
  ["M9", 188.460, 149.480],
  ["M9", 264.060, 40.600],
  ["M9", 264.060, 48.600],
  ["M9", 264.060, 56.600],
  ["M9", 253.260, 40.600],
  ["M9", 253.260, 48.600],
  ["M9", 253.260, 56.600],
]

[routing]
top_layer = "M7"
top_supply_layer = "M9"
