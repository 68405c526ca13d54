# Routing of the nets that an ECO changed

source flow/setup.tcl
read_db $::env(ECO_INPUT)
read_constraints
set block [ord::get_db_block]
set reports $build/reports
set tag $::env(ECO_TAG)

# Take the wires off the nets of the pins that an earlier attempt of this stage found without an
# access point (DRT-1231, flow/route_eco_route.sh lists them), so that they are routed again too
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
  set handle [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [string trim [read $handle]] "\n"] {
    if {$pin eq ""} continue
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "route eco: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route eco: pin $pin has no net"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route eco: [[$iterm getNet] getName] routed again for pin $pin"
  }
  close $handle
}

# Find the nets that the repair session left without wires
set unrouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set unrouted [$net getName] 1
  }
}
puts "route eco: [dict size $unrouted] nets to route"
if {[dict size $unrouted] == 0} {
  puts "route eco: no unrouted net in $::env(ECO_INPUT), nothing to route"
  write_db $::env(ECO_OUTPUT)
  exit
}

# Keep guides on the unrouted nets only. The router routes every net that has guides, on top of
# any wires it already has: with the guides of all nets left in place it reached three million
# violations in its first iteration on run 6's database. The other nets' guides are kept aside
# and put back after routing, for the global router of a later session.
set kept_guides {}
foreach net [$block getNets] {
  if {[dict exists $unrouted [$net getName]]} {
    continue
  }
  foreach guide [$net getGuides] {
    lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested]]
  }
  $net clearGuides
}
puts "route eco: [llength $kept_guides] guides of the other nets kept aside"

# Route them, bounded as the full detailed route is
set drc_report $reports/${tag}_drc.rpt
file delete $drc_report
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1

# Put the guides back
foreach guide $kept_guides {
  odb::dbGuide_create {*}$guide
}
write_db $::env(ECO_OUTPUT)

# Count the router's violations against those that the full detailed route left
proc count_violations {report} {
  if {![file exists $report]} {
    error "route eco: no router report $report"
  }
  set handle [open $report]
  set count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  return $count
}
set violations [count_violations $drc_report]
set input_violations [count_violations $::env(ECO_DRC_INPUT)]
puts "route eco: $violations routing violations, $input_violations after the full detailed route"

# Fail when the router leaves more than it was given, because the repair would then cost more than
# it gains
if {$violations > $input_violations} {
  error "route eco: the router left $violations violations against $input_violations before the ECO"
}
