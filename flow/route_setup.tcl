# Hold at the slow corner and a bounded setup repair after global routing

# Sign-off of run 4 found 60 hold misses at SS as well as at FF, so hold is repaired here again
# with the slow corner loaded, after the fast corner's session (flow/route_hold.tcl).
#
# Setup repair with global-route parasitics made about 25 moves a minute on run 4's database
# after repair_design (1,408 endpoints, worst -273.0 ps): the worst slack reached -125 ps after
# 380 iterations and stayed there to iteration 590, on the merger entries, with no end in sight.
# Neither -max_iterations nor -max_passes bounded the whole repair: the release build ran past
# 224 and 270 iterations with bounds of 200 and 150, while a trial on one endpoint (-repair_tns 0)
# did stop at its -max_passes, so both seem to count per endpoint. The repair is therefore
# bounded by its endpoints and their passes: the worst tenth of the failing endpoints,
# two passes each, and no last-gasp phase. That keeps the stage short and repeatable at a fixed
# thread count. Buffers are not removed, so the hold buffers stay.
source flow/setup_corner.tcl
source flow/route_common.tcl
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
set setup_endpoint_percent 10
set setup_passes 2
file mkdir $build/reports
route_load $input
route_report before

global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
route_update
route_report "after hold repair"

global_route -start_incremental
repair_timing -setup -skip_buffer_removal -repair_tns $setup_endpoint_percent \
  -max_passes $setup_passes -skip_last_gasp -verbose
route_update
route_report "after setup repair"

# Setup repair resizes and buffers without a slew check of its own: run 5's first release build
# left 11 pins over the slew limit at SS after this stage (worst 335.6 ps on a cell that the
# repair had placed), so slew and capacitance are repaired once more before the reports.
global_route -start_incremental
repair_design -verbose
route_update
route_report "after repair_design"

# Report the paths that the next stages inherit
set report $build/reports/5_1_repair_timing.rpt
report_tns -max > $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
write_db $output
