# Shared steps of the repair stages after global routing

# Load a globally routed database in a session of one corner, as the clock tree's repair does
proc route_load {input} {
  read_db $input
  set ::clock_tree_built 1
  read_constraints
  # Leave scan_en free, so that shift paths get hold repair. The functional constraints hold it
  # at 0, which would leave the chains untimed.
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
}

proc route_report {label} {
  puts "route repair: $::corner corner, $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

# Legalize the cells that a repair moved or added, route the nets that changed, and rejoin the
# new cells to the supplies
proc route_update {} {
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $::build/reports/5_1_incremental.rpt
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  estimate_parasitics -global_routing
}
