# Banyoles-MPF sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned logic size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x128 = 3.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings between clk and ring_clk and the asynchronous resets
max_delay_ns = 1.176

# core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on the core clock port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# register ring clock, 100 MHz in both modes
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# trigger interface, south edge
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# prefetch interface, south edge
[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register ring, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained rate: one trigger every two cycles, each with a full tree
[[goal]]
figure = "bench_trigger_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_lookups_per_trigger"
min = 7.0

# latency without contention
[[goal]]
figure = "bench_latency_first_cycles"
max = 10

[[goal]]
figure = "bench_latency_last_cycles"
max = 22

# outline fixed at RTL freeze: die 298.566 x 187.920 um, core 294.246 x 183.600 um (1.6:1, 56% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 56107
