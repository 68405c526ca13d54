# Logic outside the spine and the nets that cross the spine-side SRAM columns

# Run as: CROSS_DB=... openroad -exit -no_init scripts/spine_crossings.tcl, on any placed database.
# The regions come from the SRAMs in the database: eight columns, west to east, with the channels
# between their pairs and the spine between the fourth and fifth. For each unit (the first part of
# a cell's name), the script prints its cell area and the share that stands in the spine; then, for
# each of the two spine-side columns, the nets whose pins lie on both sides of it, by the unit of
# their driver and the region where the driver stands. A net is counted by the span of its pins, not
# by its route.
source flow/setup.tcl
set database $::env(CROSS_DB)
read_db $database
puts "spine crossings: $database"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
if {[llength $columns] != 8} {
  error "spine crossings: [llength $columns] SRAM columns, expected 8"
}
set spine_left [lindex $columns 3 1]
set spine_right [lindex $columns 4 0]
puts [format "spine crossings: spine %.2f to %.2f um" $spine_left $spine_right]

# Region of an x coordinate: a column, the space west of a column, or east of the last
proc region {x} {
  set spaces {edge ch0 g01 ch1 spine ch2 g23 ch3}
  set index 0
  foreach column $::columns {
    lassign $column left right
    if {$x < $left} {
      return [lindex $spaces $index]
    }
    if {$x < $right} {
      return "c$index"
    }
    incr index
  }
  return edge
}

# Unit of a cell: the first part of its hierarchical name; flops keep a register name instead
proc unit {name} {
  set first [lindex [split $name /] 0]
  if {[regexp {^(u_[A-Za-z_]+(?:\.g_[a-z]+\\?\[\d+\\?\]\.u_[a-z]+|\.u_[a-z_]+)?)} $first -> unit]} {
    regsub -all {\\?\[\d+\\?\]} $unit {[*]} unit
    return $unit
  }
  return other
}

# Cell area by unit, and the part in the spine
set area [dict create]
set inside [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set unit [unit [$inst getName]]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  if {$x >= $spine_left && $x < $spine_right} {
    if {![dict exists $inside $unit]} {
      dict set inside $unit 0.0
    }
    dict set inside $unit [expr {[dict get $inside $unit] + $cell_area}]
  }
}
puts "spine crossings: cell area by unit"
puts [format "  %-36s %10s %10s %6s" unit area_um2 spine_um2 share]
set total 0.0
set total_inside 0.0
foreach unit [lsort [dict keys $area]] {
  set all [dict get $area $unit]
  set in [expr {[dict exists $inside $unit] ? [dict get $inside $unit] : 0.0}]
  set total [expr {$total + $all}]
  set total_inside [expr {$total_inside + $in}]
  puts [format "  %-36s %10.1f %10.1f %5.1f%%" $unit $all $in [expr {100.0 * $in / $all}]]
}
puts [format "  %-36s %10.1f %10.1f %5.1f%%" all $total $total_inside [expr {100.0 * $total_inside / $total}]]
set spine_area [expr {($spine_right - $spine_left) * [[$block getCoreArea] dy] / double($dbu)}]
puts [format "spine crossings: spine area %.1f um2, %.1f%% filled" $spine_area [expr {100.0 * $total_inside / $spine_area}]]

# Nets across each spine-side column
set crossing [dict create]
set by_driver [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  set driver ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} continue
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  foreach side {west east} index {3 4} {
    lassign [lindex $columns $index] left right
    if {$low < $left && $high > $right} {
      dict incr crossing $side
      if {$driver eq ""} {
        set key "port -"
      } elseif {[[$driver getMaster] isBlock]} {
        set key "SRAM -"
      } else {
        set key "[unit [$driver getName]] [region [expr {[lindex [$driver getLocation] 0] / double($dbu)}]]"
      }
      dict incr by_driver "$side $key"
    }
  }
}
foreach side {west east} index {3 4} {
  set count [expr {[dict exists $crossing $side] ? [dict get $crossing $side] : 0}]
  puts [format "spine crossings: %d signal nets across the %s spine-side column (c%d), by driver unit and region" $count $side $index]
  set rows {}
  dict for {key value} $by_driver {
    if {[lindex $key 0] eq $side} {
      lappend rows [list [lindex $key 1] [lindex $key 2] $value]
    }
  }
  foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts [format "  %-36s %-6s %6d" {*}$row]
  }
}
