# Hold repair after the clock tree at the fast corner

# Repair in a session of one corner. With the slow and fast views loaded together, hold repair had
# not finished its first pass over 4,871 endpoints in 30 minutes (run 4); alone, the fast corner
# finished in 19.
source flow/setup_corner.tcl
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
read_db $input
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Leave scan_en free, so that shift paths get hold repair. The functional constraints hold it at 0,
# which would leave the chains untimed.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "repair: $corner corner, before"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair hold with a margin for the extracted timing of sign-off. The slow corner follows in a
# session of its own (flow/cts_slow.tcl).
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Report after repair
estimate_parasitics -placement
puts "repair: $corner corner, after"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

write_db $output
