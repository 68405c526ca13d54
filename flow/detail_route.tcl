# Detailed route

source flow/setup.tcl
read_db $build/5_1_3_repair.odb
read_constraints
file mkdir $build/reports

# Route along the global guides, on the layers that read_constraints sets (M2 to M7)
set drc_report $build/reports/5_2_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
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
  error "detail route: $violations violations remain, see $drc_report"
}
