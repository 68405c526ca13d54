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
