# Clock crossings between clk and ring_clk

# Find the ring registers whose data starts at a clk register
set core_starts {}
foreach pin [concat [all_registers -clock clk -clock_pins] [all_registers -clock clk -output_pins]] {
  dict set core_starts [get_full_name $pin] 1
}
set to_ring {}
foreach pin [all_registers -clock ring_clk -data_pins] {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[dict exists $core_starts [get_full_name $start]]} {
      lappend to_ring $pin
      break
    }
  }
}

# Find the clk registers whose data starts at a ring register
set core_data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
  dict set core_data_pins [get_full_name $pin] 1
}
set to_core {}
foreach pin [get_fanout -from [all_registers -clock ring_clk -output_pins] -endpoints_only -flat] {
  if {[dict exists $core_data_pins [get_full_name $pin]]} {
    lappend to_core $pin
  }
}

# The two clocks are asynchronous. Each crossing ends in an mpf_sync first stage, or is data that
# is held stable while a synchronized request or acknowledge qualifies it, so the path only needs
# to settle within one core period, and a hold check between unrelated edges means nothing.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $to_ring
set_false_path -hold -from [get_clocks clk] -to $to_ring
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core
set_false_path -hold -from [get_clocks ring_clk] -to $to_core
