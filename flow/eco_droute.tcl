# Incremental detailed route of the ECO

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set reports $build/reports
eco_load $input

# Route every net without wires, which the earlier sessions left, around the wires that stay. The
# router also works on the violations that it finds, so it is bounded.
puts "eco: [eco_open_nets] nets to route"
set drc_report $reports/4_route_drc.rpt
file delete $drc_report
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -save_guide_updates \
  -verbose 1
set_thread_count $::env(ECO_THREADS)

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}
puts "eco: $violations routing violations, [eco_open_nets] nets left without wires"
write_db $output

eco_extract $build/4_route.spef
eco_report "after rerouting, extracted" $reports/4_route_slow.rpt
