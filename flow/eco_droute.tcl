# Detailed route of the ECO along the kept and renewed guides

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set reports $build/reports
eco_load $input

# Take the wires off every signal net and route the whole block again along its guides, which the
# swap and repair stages kept for the unchanged nets and renewed by incremental global routing for
# the changed ones. Routing only the changed nets among the kept wires diverged in run 9 (1,598,555
# violations at 30% of the first iteration): the legalizer had moved 1,590 cells by up to 1.5 um, and
# the kept wires of nets that the router may not touch crossed their pins. Keeping every guide and
# every wire made the router route each net a second time over its old wires (2,566,264 violations).
# Placement, the guides and so the layers of each net stay as they were.
set block [ord::get_db_block]
set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
puts "eco: wires taken off $destroyed nets"
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets of two or more pins have no guides, first [lrange $unguided 0 4]"
}

# The router also works on the violations that it finds, so it is bounded.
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
