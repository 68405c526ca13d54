# Global route

source flow/setup_corners.tcl

read_db $build/4_4_repair.odb
set ::clock_tree_built 1
read_constraints
file mkdir $build/reports

# Keep most of the horizontal tracks. A trial route of the placed design at 0.25 on every layer
# overflowed on M4 (7,589), M6 (2,694) and M2 (1,609) only, all of it over the inner columns and
# channels of G1 and G2 and at the spine edges, where the bank buses cross the SRAMs on M6 and turn
# down into the spine. The vertical layers stayed under 40% (M7 at 5%).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.20

# Take 40% of M5 and 30% of M6 at the corners where the spine meets the inner SRAM columns, from the
# channel between their two rows to 44 um above it. Run 28's detailed route left 119 violations
# (shorts and spacing on M5, V5 and M6), all within x 200 to 240 and y 100 to 140, where the buses of
# the outer top-row banks descend from M6 beside the pins of the inner column's top SRAM, and the
# global router had planned that corner with the whole of M6.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set left_edge -1e9
set right_edge 1e9
set channel_bottom -1e9
set channel_top 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($units)}]
  set x2 [expr {[$box xMax] / double($units)}]
  set y1 [expr {[$box yMin] / double($units)}]
  set y2 [expr {[$box yMax] / double($units)}]
  if {$x2 < $middle} {
    set left_edge [expr {max($left_edge, $x2)}]
  } else {
    set right_edge [expr {min($right_edge, $x1)}]
  }
  if {$y2 < [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]} {
    set channel_bottom [expr {max($channel_bottom, $y2)}]
  } else {
    set channel_top [expr {min($channel_top, $y1)}]
  }
}
foreach {x1 x2} [list [expr {$left_edge - 35}] [expr {$left_edge + 10}] [expr {$right_edge - 10}] [expr {$right_edge + 35}]] {
  set region [lmap value [list $x1 $channel_bottom $x2 [expr {$channel_top + 44}]] {format %.3f $value}]
  puts "global route: M5 and M6 reduced over $region"
  set_global_routing_region_adjustment $region -layer M5 -adjustment 0.40
  set_global_routing_region_adjustment $region -layer M6 -adjustment 0.30
}

# Route, and stop here on any overflow, because detailed routing cannot repair it.
#
# The worst tenth of the nets by slack are routed first and layers are chosen by resistance. Routed
# without that, run 8's scheduler nets went round the congestion in the spine on M2 and M3 (nets
# estimated at 24 to 28 um routed at 128 to 140 um), and the worst slack fell from -7.8 ps after the
# tree to -292.2 ps (-32.5 ns in all). The same placement routed this way read +7.6 ps and no
# failing endpoint.
if {[catch {global_route -congestion_iterations 50 -resistance_aware -critical_nets_percentage 10 \
    -congestion_report_file $build/reports/5_1_congestion.rpt -verbose} message]} {
  puts "global route: overflow remains, see $build/reports/5_1_congestion.rpt"
  error "global route: $message"
}

# Repair antennas. The kit's technology LEF has no antenna rules, so this normally changes nothing.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas

# Report timing with parasitics from the routes
estimate_parasitics -global_routing
set report $build/reports/5_1_global_route_timing.rpt
report_tns -max > $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew >> $report
puts [exec cat $report]

write_db $build/5_1_global_route.odb
