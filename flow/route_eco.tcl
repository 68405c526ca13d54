# ECO on the routed database

# One corner a session (FLOW_CORNER). ECO_STEPS lists the repairs in order, from design (slew and
# capacitance), hold and setup; an empty list only reports.
source flow/setup_corner.tcl
set input $::env(ECO_INPUT)
set steps $::env(ECO_STEPS)
set tag $::env(ECO_TAG)
set reports $build/reports
file mkdir $reports

read_db $input
set ::clock_tree_built 1
read_constraints
# Leave scan_en free, so that shift paths are repaired too. The functional constraints hold it at
# 0, which would leave the chains untimed.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Estimate every net from placement first. The extracted SPEF then replaces the estimate of each
# routed net, and a net that a repair changes falls back to the placement estimate. The global
# estimate is not used, because the guides that the router saved miss pins on some nets and
# repair_design then stops on them (RSZ-0074).
estimate_parasitics -placement
define_process_corner -ext_model_index 0 nominal
proc eco_extract {spef} {
  file delete $spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "route eco: extraction wrote no SPEF, the database has no routed nets"
  }
  read_spef $spef
}

proc eco_report {label} {
  puts "route eco: $::corner corner, $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "route eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min]\
    hold endpoints fail, [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
}

eco_extract $build/${tag}_input.spef
eco_report "routed input, extracted"
set report $reports/${tag}_before.rpt
report_tns -max > $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Record each cell's master, place and pin connections
proc inst_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_state $inst]
}

# Take over the nets that an earlier session left for this one to route
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] 1
  }
}
puts "route eco: [dict size $touched] nets without wires from an earlier session"

# Repair
set hold_margin 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[llength $steps]} {
  global_route -start_incremental
}
foreach step $steps {
  puts "route eco: repair step $step"
  switch -- $step {
    design {
      repair_design -verbose
    }
    hold {
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
    }
    setup {
      # Bound the repair by endpoints and passes, as after global routing, but to the worst 2%.
      # With extracted parasitics it made about six moves a minute on run 6's database, so the
      # worst tenth would take most of an hour. Buffers stay, so that the hold buffers are kept.
      repair_timing -setup -skip_buffer_removal -repair_tns 2 -max_passes 2 -skip_last_gasp -verbose
    }
    default {
      error "route eco: unknown repair step '$step'"
    }
  }
}

# Find the cells that the repairs added or resized and the pins that they reconnected. Every net
# of a new or resized cell is touched, and of a reconnected cell only the nets that its changed
# pins left and joined.
set changed [dict create]
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [inst_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {[lrange $old 0 2] eq [lrange $state 0 2]} {
      if {[lindex $old 3] ne [lindex $state 3]} {
        incr reconnected
        set old_pins [lindex $old 3]
        set new_pins [lindex $state 3]
        foreach {pin net} $new_pins {
          if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
            dict set touched $net 1
          }
        }
        foreach {pin net} $old_pins {
          if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
            dict set touched $net 1
          }
        }
      }
      continue
    }
  }
  dict set changed $name 1
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
puts "route eco: [dict size $changed] cells added or resized, $reconnected reconnected, $removed removed,\
  [dict size $touched] nets touched"

if {[dict size $touched] == 0} {
  puts "route eco: no change, nothing to reroute"
} else {
  # Legalize only the changed cells. Every other placed cell is held FIRM for the legalizer, so
  # that its routed pins stay where they are, and is set back to PLACED afterwards.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Take the wires off the touched nets, then route them again around the wires that stay
  set unwired 0
  set clock_nets 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "route eco: $unwired nets unrouted for rerouting, $clock_nets of them clock nets"
  if {[llength $steps]} {
    global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Leave the detailed routing to the next session if it repairs as well
if {[dict size $touched] && !$::env(ECO_ROUTE)} {
  puts "route eco: [dict size $touched] nets left for the next session to route"
} elseif {[dict size $touched]} {
  # Keep guides on the unrouted nets only. The router routes every net that has guides, on top of
  # any wires it already has: with the guides of all nets left in place it reached three million
  # violations in its first iteration on run 6's database. The other nets' guides are kept aside
  # and put back after routing, for the global router of the next session.
  set kept_guides {}
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested]]
    }
    $net clearGuides
  }
  puts "route eco: [llength $kept_guides] guides of untouched nets kept aside"

  # Route the unrouted nets, bounded as the full detailed route is
  set_thread_count $::env(ECO_ROUTE_THREADS)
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
}

# Count the router's violations against those of the routed input
proc count_violations {report} {
  if {![file exists $report]} {
    error "route eco: no router report $report"
  }
  set handle [open $report]
  set count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  return $count
}
if {[info exists drc_report]} {
  set violations [count_violations $drc_report]
  set input_violations [count_violations $::env(ECO_DRC_INPUT)]
  puts "route eco: $violations routing violations, $input_violations in the routed input"
}

if {[info exists ::env(ECO_OUTPUT)]} {
  write_db $::env(ECO_OUTPUT)
}

# Report the result extracted, either rerouted or unchanged. A database that waits for the next
# session's router has no wires on the changed nets and is not reported.
if {[info exists drc_report]} {
  eco_extract $build/${tag}_output.spef
  eco_report "after the ECO, extracted"
}
if {[info exists drc_report] || [dict size $touched] == 0} {
  set report $reports/${tag}_after.rpt
  report_tns -max > $report
  report_wns -max >> $report
  report_tns -min >> $report
  report_wns -min >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
} else {
  eco_report "after the repairs, before routing"
}

# Fail when the router leaves more than it was given, because the repair would then cost more
# than it gains
if {[info exists drc_report] && $violations > $input_violations} {
  error "route eco: the router left $violations violations against $input_violations before the ECO"
}
