# Failing setup paths by family, with the clock skew that each family carries
#
# Usage: CLOCK_DB=build/flow/mpf/5_1_1_fix.odb openroad -exit -no_init scripts/setup_skew.tcl
# Reads a globally routed database with the global-route estimate (or, with ESTIMATE=placement, a
# database after the clock tree with the placement estimate) at one corner (default SS, where setup
# is judged) and takes the worst path to each failing endpoint. A family is the start and
# end register names with their indices removed. For each family it prints the endpoints, the
# worst slack, and the launch clock's late arrival less the capture clock's early arrival (the
# skew against the path, in ps; positive when the launch clock is the later one), as mean, least
# and most. The last lines count the paths whose launch clock is the later one and the paths that
# the skew alone makes fail.

if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) slow
}
source flow/setup_corner.tcl
set database $::env(CLOCK_DB)
if {![file exists $database]} {
  error "setup skew: no database $database"
}
read_db $database
set ::clock_tree_built 1
read_constraints

# Use the placement estimate on a database from before global routing
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Take the path ends first: a later timing query can free them
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0] {
  lappend ends [list [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {![llength $ends]} {
  puts "setup skew: no failing setup endpoint at the $corner corner"
  exit
}

proc family {pin} {
  set name [file dirname $pin]
  if {$name eq "."} {
    set name $pin
  }
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub -all {\\} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}
proc clock_arrival {pin property} {
  set clock_pin [get_pins -quiet "[file dirname $pin]/CLK"]
  if {$clock_pin eq ""} {
    return ""
  }
  return [get_property $clock_pin $property]
}

set families [dict create]
set later 0
set skew_only 0
foreach end $ends {
  lassign $end start finish slack
  set skew ""
  set launch [clock_arrival $start arrival_max_rise]
  set capture [clock_arrival $finish arrival_min_rise]
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {$launch - $capture}]
    if {$skew > 0} {
      incr later
      if {$slack + $skew >= 0} {
        incr skew_only
      }
    }
  }
  dict lappend families "[family $start] -> [family $finish]" [list $slack $skew]
}

set rows {}
dict for {name items} $families {
  set worst 1e9
  set skews {}
  foreach item $items {
    lassign $item slack skew
    set worst [expr {min($worst, $slack)}]
    if {$skew ne ""} {
      lappend skews $skew
    }
  }
  if {[llength $skews]} {
    set total 0.0
    foreach skew $skews {
      set total [expr {$total + $skew}]
    }
    set skews [lsort -real $skews]
    set skew_text [format "%7.1f %7.1f %7.1f" [expr {$total / [llength $skews]}] [lindex $skews 0] \
                     [lindex $skews end]]
  } else {
    set skew_text [format "%7s %7s %7s" -- -- --]
  }
  lappend rows [list $worst [format "%5d %8.1f %s  %s" [llength $items] $worst $skew_text $name]]
}
puts "setup skew: $corner corner, [llength $ends] failing endpoints, $database"
puts "endpoints    worst    skew: mean    least    most  family"
foreach row [lsort -real -index 0 $rows] {
  puts [lindex $row 1]
}
puts "setup skew: $later of [llength $ends] paths launch on the later clock;\
  $skew_only would pass with the skew taken away"
