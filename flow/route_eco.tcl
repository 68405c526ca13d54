# ECO on the routed database

# One corner a session (FLOW_CORNER). ECO_STEPS lists the repairs in order, from design (slew and
# capacitance), hold and setup; an empty list only reports. The changed nets are left without
# wires for flow/route_eco_route.tcl.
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
read_spef $::env(ECO_SPEF)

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

eco_report "routed, extracted"
set report $reports/${tag}.rpt
report_tns -max > $report
report_wns -max >> $report
report_tns -min >> $report
report_wns -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
if {[llength $steps] == 0} {
  exit
}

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

# Repair
set hold_margin 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
global_route -start_incremental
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
set touched [dict create]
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
# The signal nets that the full detailed route left in a violation are routed again with the
# changed nets, so that the ECO also clears what the router could not (ECO_DRC_NETS names its
# report; supply nets stay).
set drc_nets 0
if {[info exists ::env(ECO_DRC_NETS)] && $::env(ECO_DRC_NETS) ne ""} {
  set handle [open $::env(ECO_DRC_NETS)]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route eco: net $name of the router's report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr drc_nets
    }
  }
}
puts "route eco: [dict size $changed] cells added or resized, $reconnected reconnected, $removed removed,\
  [dict size $touched] nets touched, $drc_nets of them only for the router's violations"

# With nothing to change, the database passes on as it is, and the reroute that follows has nothing
# to route
if {[dict size $touched] == 0} {
  puts "route eco: the repairs changed nothing"
  write_db $::env(ECO_OUTPUT)
  exit
}

# Legalize only the changed cells. Every other placed cell is held FIRM for the legalizer, so that
# its routed pins stay where they are, and is set back to PLACED afterwards.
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


# Take the wires off the touched nets and route them globally around the others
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
puts "route eco: $unwired wires taken off, $clock_nets clock nets among the touched"
# The incremental global route of the touched nets is allowed to end with overflow: on run 12's
# database it stopped with GRT-0116 on the 85 nets of the hold repair, although the full global
# route had none. The detailed router then routes those nets in the space that it finds, and the
# sign-off routing check judges the result.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
eco_report "after the repairs, estimated on the changed nets"
write_db $::env(ECO_OUTPUT)
