# M6 demand over the SRAM columns and at one spot

# Run as: SPOT_DB=... openroad -exit -no_init scripts/route_spot.tcl. SPOT_BOX sets the spot in um
# (default "185 115 200 125", over the SRAM of bank 9) and SPOT_LAYER the layer (default M6).
# Demand is counted from the route guides that the database holds: each gcell that a guide covers
# takes one track of its layer there. Capacity is the layer's tracks in those gcells.
source flow/setup.tcl
set database $::env(SPOT_DB)
set spot [expr {[info exists ::env(SPOT_BOX)] ? $::env(SPOT_BOX) : "185 115 200 125"}]
set layer_name [expr {[info exists ::env(SPOT_LAYER)] ? $::env(SPOT_LAYER) : "M6"}]
read_db $database
puts "route spot: $database, $layer_name, spot $spot um"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
  error "route spot: $layer_name is not a horizontal routing layer"
}

# Gcell edges and the layer's tracks
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "route spot: $database has no gcell grid, so it was not globally routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set track_grid [$block findTrackGrid $layer]
if {$track_grid eq "NULL"} {
  error "route spot: no tracks on $layer_name"
}
set track_y [$track_grid getGridY]

# Supply straps that run the width of the core on the layer
set core [$block getCoreArea]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} continue
      if {[$box getDX] > [$core dx] / 2} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# Free tracks in each gcell row
set rows [llength $grid_y]
for {set row 0} {$row < $rows} {incr row} {
  set tracks($row) 0
}
set blocked 0
foreach y $track_y {
  set row [expr {$y / $step_y}]
  if {$row >= $rows} continue
  set free 1
  foreach strap $straps {
    if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    incr tracks($row)
  } else {
    incr blocked
  }
}
puts "route spot: [llength $straps] supply straps on $layer_name cover $blocked of [llength $track_y] tracks"

# Classify a net by what it carries
proc net_class {net} {
  set name [$net getName]
  if {[regexp {g_bank\\\[(\d+)\\\]\.u_bank\.read_data} $name -> bank]} {
    return "bank $bank read bus"
  }
  if {[string match "clknet_*slot_clk" $name]} {
    return "slot gated clock"
  }
  if {[$net getSigType] eq "CLOCK"} {
    return "other clock"
  }
  return "other signal"
}

# Gcells of the spot
lassign $spot spot_x0 spot_y0 spot_x1 spot_y1
set spot_col0 [expr {int($spot_x0 * $dbu) / $step_x}]
set spot_col1 [expr {(int($spot_x1 * $dbu) - 1) / $step_x}]
set spot_row0 [expr {int($spot_y0 * $dbu) / $step_y}]
set spot_row1 [expr {(int($spot_y1 * $dbu) - 1) / $step_y}]

# SRAM columns, west to east, each with its south and north SRAM
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_x0 [expr {[$box xMin] / $step_x}]
  set column_x1 [expr {([$box xMax] - 1) / $step_x}]
  set key [list $column_x0 $column_x1]
  if {![info exists column_banks($key)]} {
    lappend columns $key
    set column_banks($key) {}
  }
  regexp {g_bank\\\[(\d+)\\\]} [$inst getName] -> bank
  lappend column_banks($key) [list $bank [expr {[$box yMin] / $step_y}] [expr {([$box yMax] - 1) / $step_y}]]
}
set columns [lsort -integer -index 0 $columns]
if {[llength $columns] == 0} {
  error "route spot: no SRAM in $database"
}

# Count the guides gcell by gcell
set guides 0
foreach net [$block getNets] {
  set class ""
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $layer} continue
    incr guides
    set box [$guide getBox]
    set col0 [expr {[$box xMin] / $step_x}]
    set col1 [expr {([$box xMax] - 1) / $step_x}]
    set row0 [expr {[$box yMin] / $step_y}]
    set row1 [expr {([$box yMax] - 1) / $step_y}]
    for {set row $row0} {$row <= $row1} {incr row} {
      for {set col $col0} {$col <= $col1} {incr col} {
        if {[info exists use($col,$row)]} {
          incr use($col,$row)
        } else {
          set use($col,$row) 1
        }
        if {$col >= $spot_col0 && $col <= $spot_col1 && $row >= $spot_row0 && $row <= $spot_row1} {
          if {$class eq ""} {
            set class [net_class $net]
          }
          dict incr spot_class $class
          dict set spot_nets $class [$net getName] 1
        }
      }
    }
  }
}
if {$guides == 0} {
  error "route spot: $database holds no guides on $layer_name"
}
puts "route spot: $guides guides on $layer_name"

# Sum demand and capacity over a range of gcells
proc area_use {col0 col1 row0 row1} {
  set demand 0
  set capacity 0
  set over 0
  for {set row $row0} {$row <= $row1} {incr row} {
    for {set col $col0} {$col <= $col1} {incr col} {
      set cell_use [expr {[info exists ::use($col,$row)] ? $::use($col,$row) : 0}]
      incr demand $cell_use
      incr capacity $::tracks($row)
      if {$cell_use > $::tracks($row)} {
        incr over
      }
    }
  }
  return [list $demand $capacity $over]
}

# Report each SRAM column
puts "route spot: $layer_name use over the SRAMs, column by column"
puts [format "  %-8s %-16s %8s %9s %6s %6s" bank x_um demand capacity use% over]
foreach key $columns {
  lassign $key col0 col1
  foreach entry [lsort -integer -index 1 $column_banks($key)] {
    lassign $entry bank row0 row1
    lassign [area_use $col0 $col1 $row0 $row1] demand capacity over
    puts [format "  %-8s %7.2f-%-7.2f %8d %9d %6.1f %6d" "bank $bank" \
      [expr {$col0 * $step_x / double($dbu)}] [expr {($col1 + 1) * $step_x / double($dbu)}] \
      $demand $capacity [expr {100.0 * $demand / $capacity}] $over]
  }
}

# Report the spot, row by row
lassign [area_use $spot_col0 $spot_col1 $spot_row0 $spot_row1] demand capacity over
puts [format "route spot: spot demand %d of %d tracks x gcells (%.1f%%), %d gcells over capacity" \
  $demand $capacity [expr {100.0 * $demand / $capacity}] $over]
for {set row $spot_row1} {$row >= $spot_row0} {incr row -1} {
  set cells {}
  set row_max 0
  for {set col $spot_col0} {$col <= $spot_col1} {incr col} {
    set cell_use [expr {[info exists use($col,$row)] ? $use($col,$row) : 0}]
    lappend cells $cell_use
    set row_max [expr {max($row_max, $cell_use)}]
  }
  puts [format "  y %7.2f  tracks %2d  max %2d  %s" [expr {$row * $step_y / double($dbu)}] $tracks($row) \
    $row_max [join $cells " "]]
}

# Report the nets in the spot
if {![info exists spot_class]} {
  puts "route spot: no guide in the spot"
} else {
  foreach class [lsort [dict keys $spot_class]] {
    puts [format "route spot: %-20s %4d nets, %5d gcells" $class [dict size [dict get $spot_nets $class]] \
      [dict get $spot_class $class]]
  }
  if {[dict exists $spot_nets "slot gated clock"]} {
    foreach name [lsort [dict keys [dict get $spot_nets "slot gated clock"]]] {
      puts "  $name"
    }
  }
}
