# Clock nets whose sinks see a slow edge, with the driver's place against its loads
#
# Usage: CLOCK_DB=build/flow/mpf/5_1_global_route.odb FLOW_CORNER=typical \
#          openroad -exit -no_init scripts/clock_net_slew.tcl
# Reads a globally routed database with the global-route estimate, at one corner (default TT,
# where sign-off judges clock slew), and lists each clock net with a sink over SLEW_PS (default
# 55 ps): loads, loads over, worst slew, driver and its place, and the centre and extent of the
# loads, in um.

if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) typical
}
source flow/setup_corner.tcl
set database $::env(CLOCK_DB)
if {![file exists $database]} {
  error "clock net slew: no database $database"
}
set limit [expr {[info exists ::env(SLEW_PS)] ? $::env(SLEW_PS) : 55.0}]
read_db $database
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

set block [ord::get_db_block]
set nets {}
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match "fakeram*" [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && ![regexp {^(CLK|clk)$} [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
    if {$pin eq ""} {
      error "clock net slew: no timing pin for [$inst getName]/[$mterm getName]"
    }
    incr sinks
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      dict lappend nets [$net getName] $slew
    }
  }
}
if {$sinks == 0} {
  error "clock net slew: no clock sinks found"
}
puts "clock net slew: $corner corner, $sinks clock sinks, [dict size $nets] nets with a sink over $limit ps"
dict for {name slews} $nets {
  set net [$block findNet $name]
  set driver "none"
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] ($x, $y)"
      continue
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  puts [format "%s loads %d over %d worst %.0f ps driver %s loads at (%.1f, %.1f) in x %.1f-%.1f y %.1f-%.1f" \
    $name $loads [llength $slews] [tcl::mathfunc::max {*}$slews] $driver \
    [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] [lindex $xs 0] [lindex $xs end] \
    [lindex $ys 0] [lindex $ys end]]
}
