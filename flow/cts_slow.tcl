# Hold repair after the clock tree at the slow corner

# Repair in a session of the slow corner alone, after the fast corner's session (flow/cts_repair.tcl).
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

# Repair hold with a margin for the extracted timing of sign-off. Setup is not repaired after the
# tree: in run 4 repair_timing -setup had not finished its first pass over the worst tenth of the
# endpoints after 10 minutes, even with the slow corner alone, so setup is left to the routed ECO.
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
