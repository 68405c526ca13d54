# Bank groups and spine

source flow/setup.tcl
read_db $build/2_1_floorplan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the table SRAMs, in bank order by name
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] != 16} {
  error "macros: found [llength $names] SRAMs, expected 16"
}
set master [[$block findInst [lindex $names 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Columns, west to east: each group is an MY column, a 12 um channel and an R0 column, so that the
# pins of both columns face the channel. G0 and G1 stand back to back from the west edge, G3 and G2
# from the east edge, and the spine takes the width between G1 and G2. The channels were 20 um up to
# run 11: the spine (80.5 um) was then too small for its logic at the placement density, the placer
# spread merger, expansion and update cells into the channels of G1 and G2, and their nets back to
# the spine filled M6 over the spine-side SRAM columns to 75 to 90% (2,225 nets across the column
# west of the spine, of which about 1,000 were such spill), so the router did not converge. With
# 12 um channels the spine is 112.5 um wide; the channels' own logic used 10 to 40% of their tracks.
set channel 12.0
set group_width [expr {2 * $macro_width + $channel}]
set columns {}
foreach group {0 1} {
  set left [expr {$core_left + $group * $group_width}]
  lappend columns [list $left MY] [list [expr {$left + $macro_width + $channel}] R0]
}
foreach group {2 3} {
  set left [expr {$core_right - (4 - $group) * $group_width}]
  lappend columns [list $left MY] [list [expr {$left + $macro_width + $channel}] R0]
}
set spine [expr {$core_right - $core_left - 4 * $group_width}]
set gap [expr {$core_top - $core_bottom - 2 * $macro_height}]
puts [format "macros: spine %.2f um, row gap %.2f um" $spine $gap]
if {$spine < 60.0 || $gap < 8.0} {
  error "macros: the core is too small for the bank groups"
}

# Place bank 4g+2c+r in group g, column c of the group, row r (south, north)
set rows [list $core_bottom [expr {$core_top - $macro_height}]]
set bank 0
foreach name $names {
  lassign [lindex $columns [expr {$bank / 2}]] x orientation
  set y [lindex $rows [expr {$bank % 2}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "macros: %-40s %8.3f %8.3f %s" $name $x $y $orientation]
  incr bank
}

write_db $build/2_2_macros.odb
