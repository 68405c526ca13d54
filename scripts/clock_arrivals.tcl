# Clock arrival of every register of clk at SS, with a SPEF: the earliest and latest ten, and a
# count per 10 ps for the tree contexts' slot registers (behind their slot gates), the merger's
# registers and the rest
#
# Usage: CLOCK_DB=build/flow/mpf/final.odb CLOCK_SPEF=build/flow/mpf/reports/clock_report.spef \
#          openroad -exit -no_init scripts/clock_arrivals.tcl
# (scripts/clock_report.tcl writes that SPEF when it extracts a routed database)

source flow/setup.tcl
foreach name {CLOCK_DB CLOCK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "clock arrivals: $name must name an existing file"
  }
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_constraints
sta::worst_slack_cmd max

set rows {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} continue
  lappend rows [list [sta::time_sta_ui [lindex [dict get $times clk] 1]] [get_full_name $pin]]
}
if {![llength $rows]} {
  error "clock arrivals: no register of clk has an arrival"
}
set rows [lsort -real -index 0 $rows]
puts "clock arrivals: [llength $rows] registers of clk at SS, midway between early and late"
puts "earliest"
foreach row [lrange $rows 0 9] {
  puts [format "  %.1f ps %s" {*}$row]
}
puts "latest"
foreach row [lrange $rows end-9 end] {
  puts [format "  %.1f ps %s" {*}$row]
}
set counts [dict create]
foreach row $rows {
  lassign $row time name
  set group [expr {[string match *g_slot* $name] ? "slot" : ([string match u_merge/* $name] ? "merger" : "other")}]
  dict incr counts [list $group [expr {int($time / 10) * 10}]]
}
puts [format "%-8s %-10s %s" group "from ps" registers]
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $counts]]] {
  puts [format "%-8s %-10d %d" {*}$key [dict get $counts $key]]
}
