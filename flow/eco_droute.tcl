# Incremental detailed route of the ECO

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set reports $build/reports
eco_load $input

# Keep guides on the nets without wires only. The router routes every net that has guides, over
# any wires that it already has: with every net's guides in place, run 6's trial reached 2,566,264
# violations at 60% of the first iteration and ran out of memory. The other guides are put back
# after routing.
set block [ord::get_db_block]
set kept_guides {}
set open_nets 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
    incr open_nets
    continue
  }
  foreach guide [$net getGuides] {
    lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested]]
  }
  $net clearGuides
}
puts "eco: $open_nets nets to route, [llength $kept_guides] guides of the routed nets kept aside"

# Route them around the wires that stay. The router also works on the violations that it finds,
# so it is bounded.
set drc_report $reports/4_route_drc.rpt
file delete $drc_report
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
set_thread_count $::env(ECO_THREADS)

# Put the guides back
foreach guide $kept_guides {
  odb::dbGuide_create {*}$guide
}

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
