# Setup slack under three wire models

if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) slow
}
source flow/setup_corner.tcl
set database $::env(CORRELATION_DB)
if {![file exists $database]} {
  error "correlation: no database $database"
}
set endpoint_count 20
if {[info exists ::env(ENDPOINT_COUNT)]} {
  set endpoint_count $::env(ENDPOINT_COUNT)
}
read_db $database

# Time the tree as built, unless the database is placed and its clocks are still ideal
set clocks propagated
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
  set clocks ideal
} else {
  set ::clock_tree_built 1
}
read_constraints
suppress_message STA 1010
puts "correlation: $database, $corner corner, $clocks clocks"

# Route a placed database first, with the layer adjustments of the global route stage
if {[info exists ::env(ROUTE_FIRST)] && $::env(ROUTE_FIRST)} {
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.20
  set_global_routing_layer_adjustment M4 0.05
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.00
  set_global_routing_layer_adjustment M7 0.20
  global_route -congestion_iterations 50 -allow_congestion
  if {[info exists ::env(ROUTE_OUTPUT)]} {
    write_db $::env(ROUTE_OUTPUT)
  }
  puts "correlation: global route done"
}

# Load one wire model. "placement" is the flow's estimate, with clock wires on M5 as the clock tree
# stages set them. "global" takes the routes of the database, "extracted" reads CORRELATION_SPEF.
proc load_model {model} {
  switch $model {
    placement {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global {
      estimate_parasitics -global_routing
    }
    extracted {
      read_spef $::env(CORRELATION_SPEF)
    }
    default {
      error "correlation: unknown model $model"
    }
  }
  puts "correlation: $model parasitics, worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  report_tns -digits 1
}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Note the worst path to one endpoint: the startpoint arrival (clock and clock-to-output), the data
# path split into wire and cell delay, the required time and the slack. Values are in ps.
proc path_record {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set pins {}
  set wire 0.0
  set cell 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $previous_pin direction] eq "output"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
      }
    }
    set previous [list $pin $arrival]
    lappend pins [get_full_name $pin]
  }
  return [dict create \
    start [get_full_name [get_property $path startpoint]] \
    launch [get_property $first arrival] \
    wire $wire \
    cell $cell \
    required [expr {[get_property $last arrival] + [get_property $path slack]}] \
    slack [get_property $path slack] \
    pins $pins]
}

# Keep the reference model's startpoint for each endpoint, so that every model times the same pair
proc endpoint_records {endpoints {starts {}}} {
  set records {}
  foreach endpoint $endpoints {
    if {[dict exists $starts $endpoint]} {
      set path [lindex [find_timing_paths -path_delay max -from [pin_object [dict get $starts $endpoint]] \
                          -to [pin_object $endpoint]] 0]
    } else {
      set path [lindex [find_timing_paths -path_delay max -to [pin_object $endpoint]] 0]
    }
    if {$path eq ""} {
      error "correlation: no setup path to $endpoint"
    }
    dict set records $endpoint [path_record $path]
  }
  return $records
}

# Note each net's wire capacitance (fF) and its rise wire delay (ps) from the driver to one load
proc net_records {arcs} {
  set scene [sta::cmd_scene]
  set records {}
  foreach arc $arcs {
    lassign $arc driver load net
    set wire_cap [[get_nets $net] wire_capacitance $scene max]
    set delay [expr {[get_property [get_pins $load] arrival_max_rise] \
                     - [get_property [get_pins $driver] arrival_max_rise]}]
    dict set records $arc [list [sta::capacitance_sta_ui $wire_cap] $delay]
  }
  return $records
}

# Sum the wire capacitance of every signal net, in fF
proc signal_wire_cap {} {
  set scene [sta::cmd_scene]
  set total 0.0
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set total [expr {$total + [$net wire_capacitance $scene max]}]
  }
  return [sta::capacitance_sta_ui $total]
}

# Pick the endpoints under the reference model, the last one named
set models {placement global}
if {[info exists ::env(CORRELATION_SPEF)]} {
  lappend models extracted
}
set reference [lindex $models end]
load_model $reference
set ranked {}
foreach path [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  lappend ranked [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set endpoints {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$endpoint_count - 1}]] {
  lappend endpoints [lindex $entry 1]
}
if {[llength $endpoints] < $endpoint_count} {
  error "correlation: only [llength $endpoints] setup endpoints found"
}

# Take the nets of the reference paths, driver output to load input
set reference_paths [endpoint_records $endpoints]
set starts {}
set arcs {}
dict for {endpoint record} $reference_paths {
  dict set starts $endpoint [dict get $record start]
  set pins [dict get $record pins]
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set driver [lindex $pins $index]
    set load [lindex $pins [expr {$index + 1}]]
    set driver_pin [get_pins -quiet $driver]
    if {$driver_pin eq "" || [get_pins -quiet $load] eq ""
        || [get_property $driver_pin direction] ne "output"} {
      continue
    }
    set arc [list $driver $load [get_full_name [get_nets -of_objects $driver_pin]]]
    if {[lsearch -exact $arcs $arc] < 0} {
      lappend arcs $arc
    }
  }
}
puts "correlation: [llength $endpoints] endpoints, [llength $arcs] driver-to-load arcs on their paths"

# Time every endpoint and net under each model
set paths [dict create $reference $reference_paths]
set nets [dict create $reference [net_records $arcs]]
set design_cap [dict create $reference [signal_wire_cap]]
foreach model [lrange $models 0 end-1] {
  load_model $model
  dict set paths $model [endpoint_records $endpoints $starts]
  dict set nets $model [net_records $arcs]
  dict set design_cap $model [signal_wire_cap]
}

# Print the endpoint table: slack under each model, then the reference less the placement estimate,
# split into launch (clock and clock-to-output), wire and cell delay of the data path, and capture
# (required time, so a positive figure helps)
set differences {launch wire cell capture}
set header [format "%-50s" endpoint]
foreach model $models {
  append header [format " %9s" $model]
}
append header " |"
foreach key $differences {
  append header [format " %8s" $key]
}
puts "\ncorrelation: setup slack (ps), $clocks clocks; $reference less placement on the right"
puts $header
set sums [dict create]
foreach key [concat $models $differences] {
  dict set sums $key 0.0
}
foreach endpoint $endpoints {
  set line [format "%-50s" [string range $endpoint end-49 end]]
  foreach model $models {
    set slack [dict get $paths $model $endpoint slack]
    append line [format " %9.1f" $slack]
    dict set sums $model [expr {[dict get $sums $model] + $slack}]
  }
  append line " |"
  set estimate [dict get $paths placement $endpoint]
  set routed [dict get $paths $reference $endpoint]
  foreach key $differences {
    set field [expr {$key eq "capture" ? "required" : $key}]
    set difference [expr {[dict get $routed $field] - [dict get $estimate $field]}]
    append line [format " %8.1f" $difference]
    dict set sums $key [expr {[dict get $sums $key] + $difference}]
  }
  puts $line
}
set line [format "%-50s" mean]
foreach model $models {
  append line [format " %9.1f" [expr {[dict get $sums $model] / [llength $endpoints]}]]
}
append line " |"
foreach key $differences {
  append line [format " %8.1f" [expr {[dict get $sums $key] / [llength $endpoints]}]]
}
puts $line

# Print the nets whose wire delay grows most: wire capacitance and rise wire delay under each model,
# the placement estimate's length (its capacitance over the signal wire capacitance per um) and
# the global route's length, vias and layers
set report [file join [file dirname $database] correlation_wire.txt]
set signal_cap_per_um [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance [sta::cmd_scene]] \
                                                      * [sta::distance_ui_sta 1.0]}]]
set rows {}
foreach arc $arcs {
  lassign $arc driver load net
  set growth [expr {[lindex [dict get $nets $reference $arc] 1] - [lindex [dict get $nets placement $arc] 1]}]
  lappend rows [list $growth $arc]
}
set header [format "%-30s %4s" net fanout]
foreach model $models {
  append header [format " %7s %6s" "C $model" "delay"]
}
append header [format " %7s %7s %5s  %s" "est. um" "GR um" "vias" "global route layers (um)"]
puts "\ncorrelation: nets on these paths by wire delay growth, C in fF, delay in ps"
puts $header
set shown {}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row growth arc
  lassign $arc driver load net
  if {[llength $shown] >= 15} {
    break
  }
  if {$net in $shown} {
    continue
  }
  lappend shown $net
  set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
  set line [format "%-30s %4d" [string range $net end-29 end] $fanout]
  foreach model $models {
    lassign [dict get $nets $model $arc] cap delay
    append line [format " %7.2f %6.1f" $cap $delay]
  }
  set estimated_length [expr {[lindex [dict get $nets placement $arc] 0] / $signal_cap_per_um}]
  file delete $report
  report_wire_length -net $net -global_route -verbose -file $report
  set routed_length "--"
  set vias "--"
  set layers {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach row [split [read $handle] \n] {
      if {[lindex $row 0] eq "grt:"} {
        set routed_length [lindex $row 2]
        set vias [lindex $row 4]
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} length [lrange $row 5 13] {
          if {$length > 0} {
            lappend layers "$layer $length"
          }
        }
      }
    }
    close $handle
  }
  append line [format " %7.1f %7s %5s  %s" $estimated_length $routed_length $vias [join $layers {, }]]
  puts $line
}
file delete $report

# Print the design-wide signal wire capacitance under each model
set line "correlation: signal wire capacitance of the design (pF):"
foreach model $models {
  append line [format " %s %.1f" $model [expr {[dict get $design_cap $model] / 1000.0}]]
}
puts $line
