# Shared steps of the ECO sessions

# Load a routed database in a session of one corner
proc eco_load {input} {
  read_db $input
  set ::clock_tree_built 1
  read_constraints
  # Leave scan_en free, so that shift paths are repaired too. The functional constraints hold it
  # at 0, which would leave the chains untimed.
  unset_case_analysis [get_ports scan_en]
  file mkdir $::build/reports
}

# Estimate every net from placement, then extract the routed nets with the updated rules. The SPEF
# replaces the estimate of each routed net, and a net that a repair changes, or that an earlier
# session left unrouted, keeps the placement estimate. Cells must be made, removed or swapped
# through the database only before the first estimate: after it, the resizer stops on an
# inconsistent parasitics state (EST-0104).
proc eco_extract {spef} {
  if {![info exists ::eco_corner_defined]} {
    estimate_parasitics -placement
    define_process_corner -ext_model_index 0 nominal
    set ::eco_corner_defined 1
  }
  file delete $spef
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "eco: extraction wrote no SPEF, the database has no routed nets"
  }
  read_spef $spef
}

proc eco_report {label report} {
  set setup_failures [sta::endpoint_violation_count max]
  set hold_failures [sta::endpoint_violation_count min]
  set slew_pins [sta::max_slew_violation_count]
  set capacitance_pins [sta::max_capacitance_violation_count]
  puts "eco: $::corner corner, $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "eco: $setup_failures setup and $hold_failures hold endpoints fail, $slew_pins pins over the\
    slew limit, $capacitance_pins over the capacitance limit"

  set handle [open $report w]
  puts $handle "$::corner corner, $label"
  puts $handle "setup endpoints failing $setup_failures"
  puts $handle "hold endpoints failing $hold_failures"
  puts $handle "pins over the slew limit $slew_pins"
  puts $handle "pins over the capacitance limit $capacitance_pins"
  close $handle
  report_wns -max >> $report
  report_tns -max >> $report
  report_wns -min >> $report
  report_tns -min >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
}

# Master, place and connections of every cell
proc eco_inst_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [eco_inst_state $inst]
  }
  return $state
}

# Cells added, swapped, moved or reconnected since a snapshot, and the nets on their pins
proc eco_changes {before} {
  set block [ord::get_db_block]
  set changed {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [eco_inst_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    lappend changed $name
    foreach {pin net} [lindex $state 3] {
      dict set nets $net 1
    }
  }
  set removed 0
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      foreach {pin net} [lindex $state 3] {
        dict set nets $net 1
      }
    }
  }
  list $changed [dict keys $nets] $removed
}

# Legalize the given cells alone. Every other placed cell is held FIRM for the legalizer, so that
# its routed pins stay where they are, and is set back to PLACED afterwards.
proc eco_place {names} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set held {}
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $wanted [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Count the cells that the legalizer moved, and stop if a held one moved
  set moved 0
  set distance 0
  set farthest 0
  foreach inst [$block getInsts] {
    lassign [dict get $places [$inst getName]] old_x old_y
    lassign [$inst getLocation] x y
    set step [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$step == 0} continue
    if {![dict exists $wanted [$inst getName]]} {
      error "eco: legalization moved the held cell [$inst getName]"
    }
    incr moved
    incr distance $step
    set farthest [expr {max($farthest, $step)}]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set mean [expr {$moved ? double($distance) / $moved / $units : 0.0}]
  puts [format "eco: legalized %d cells, moved %d, mean move %.3f um, largest %.3f um" \
    [llength $names] $moved $mean [expr {double($farthest) / $units}]]
  return $moved
}

# Take the wires off the given nets, so that the router routes them again around the wires that stay
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set unrouted 0
  set clock_nets 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr unrouted
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  puts "eco: $unrouted nets unrouted for rerouting, $clock_nets of them clock nets"
  return $unrouted
}

# Close an incremental global route and join new cells to the supplies
# The incremental global route may end with overflow: on run 12's frozen database it stopped with
# GRT-0116 on the nets of 85 hold buffers, although the full global route had none. The router then
# routes those nets in the space that it finds.
proc eco_update_guides {report} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Nets without wires that the router has to route
proc eco_open_nets {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr open
  }
  return $open
}
