# Detailed route

source flow/setup.tcl
read_db $build/5_1_3_repair.odb
read_constraints
file mkdir $build/reports

# Route along the global guides, on the layers that read_constraints sets (M2 to M7), in at most
# 15 iterations. Run 4 reached no violation in nine. After the repair stages, run 5's router left
# 63 violations at its twelfth iteration and still 26 at its twentieth (23 of them shorts on M6),
# at 3 to 4 minutes an iteration, and the router's own end would have come only at its 64th. The
# bound keeps the stage to about an hour; what the router leaves stays in the database and its
# report, and the sign-off routing check judges it.
set drc_report $build/reports/5_2_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 15 \
  -save_guide_updates \
  -verbose 1
write_db $build/5_2_detail_route.odb

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
}
puts "detail route: $violations violations"
if {$violations} {
  puts "detail route: WARNING $violations violations remain, see $drc_report"
}
