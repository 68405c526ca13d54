# Banyoles-MPF scan shift mode

set_units -time ps -capacitance fF

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty and derates
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high for the whole of shift mode, so only the chains are timed as data.
set_case_analysis 1 [get_ports scan_en]

# Outside drivers and loads
# The chip's clock tree ends at each clock pin in a BUFx8_ASAP7_75t_L, the strongest driver that
# sign-off accepts at a port. A BUFx2 there gave clk 151 ps of slew and 60 ps of delay at the pin
# (run 4).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Trigger interface
set trigger_inputs [get_ports {trig_valid trig_addr[*] trig_src[*]}]
set_input_delay {*}$core -max 470 $trigger_inputs
set_input_delay {*}$core -min 0 $trigger_inputs
set_output_delay {*}$core -max 530 [get_ports trig_ready]
set_output_delay {*}$core -min 0 [get_ports trig_ready]

# Prefetch interface
set_input_delay {*}$core -max 470 [get_ports pf_ready]
set_input_delay {*}$core -min 0 [get_ports pf_ready]
set prefetch_outputs [get_ports {pf_valid pf_addr[*] pf_conf[*] pf_depth[*]}]
set_output_delay {*}$core -max 530 $prefetch_outputs
set_output_delay {*}$core -min 0 $prefetch_outputs

# Core reset, driven from a clk flop outside the block
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring reset, driven from a ring_clk flop outside the block
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Scan ports, chains 0 to 6 on clk and chain 7 on ring_clk
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max 5000 [get_ports scan_in[7]]
set_input_delay {*}$ring -min 0 [get_ports scan_in[7]]
set_output_delay {*}$ring -max 5000 [get_ports scan_out[7]]
set_output_delay {*}$ring -min 0 [get_ports scan_out[7]]
