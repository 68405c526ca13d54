# Placed timing at SS

source flow/setup.tcl
read_db $build/placed.odb
read_constraints
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/placed_timing.rpt

# Summary, worst path and the path groups
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report

# X path: port registers through the request crossbar to the SRAM pins
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
puts "report: [llength $srams] SRAMs, [llength $sram_inputs] input pins"
exec echo "\nX path: port registers to SRAM pins" >> $report
report_checks -path_delay max -to $sram_inputs -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report
exec echo "\nR path: SRAM read data to the rank input registers" >> $report
report_checks -path_delay max -through $sram_outputs -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report

# Worst setup slack by start and end unit
set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
  set key "$from -> $to"
  set slack [$path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  dict incr count $key
}
set table [open $build/reports/placed_units.rpt w]
puts $table [format "%-50s %10s %10s" "start unit -> end unit" "worst ps" "endpoints"]
set rows {}
dict for {key slack} $worst {
  lappend rows [list $slack $key]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack key
  puts $table [format "%-50s %10.1f %10d" $key [sta::time_sta_ui $slack] [dict get $count $key]]
}
close $table
puts [exec cat $build/reports/placed_units.rpt]

# Congestion estimate from a global route on M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/placed_congestion.rpt -verbose

# Layout picture
save_image -width 1200 $build/reports/placed.png
