# Timing repair after the clock tree

source flow/setup_corners.tcl

read_db $build/4_2_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Leave scan_en free, so that shift paths get hold repair. The functional constraints hold it at 0,
# which would leave the chains untimed.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair setup on the worst tenth of the endpoints, then hold with a margin for the flat and
# extracted timing of sign-off. A first pass over every endpoint had not ended after 25 minutes.
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 3
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Report after repair
estimate_parasitics -placement
puts "repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_design_area

write_db $build/4_3_repair.odb
