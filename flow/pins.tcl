# Pins by edge

source flow/setup.tcl
read_db $build/2_2_macros.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# List a port's bits in bit order
proc bits {name} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      lappend found [list -1 $term_name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $term_name -> base bit] && $base eq $name} {
      lappend found [list $bit $term_name]
    }
  }
  if {![llength $found]} {
    error "pins: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spine between the innermost SRAM columns, from the placed macros
set spine_left 0.0
set spine_right $die_width
set middle [expr {$die_width / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$right <= $middle && $right > $spine_left} { set spine_left $right }
  if {$left >= $middle && $left < $spine_right} { set spine_right $left }
}
puts [format "pins: spine from %.2f to %.2f um" $spine_left $spine_right]

# Place a row of pins centred on a point, on every few tracks of the layer
proc place_row {names layer edge centre spacing track_offset track_pitch} {
  global die_width die_height
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $spacing / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $spacing}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      south { set location [list $along 0]; set size {0.024 0.192} }
      north { set location [list $along $die_height]; set size {0.024 0.192} }
      west { set location [list 0 $along]; set size {0.192 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge, %.3f to %.3f um" $count $edge $first $along]
}

# South edge, middle third within the spine: trigger, clock and reset, prefetch
set south [concat \
  [bits trig_valid] [bits trig_ready] [bits trig_src] [bits trig_addr] \
  [bits clk] [bits rst_n] \
  [bits pf_valid] [bits pf_ready] [bits pf_conf] [bits pf_depth] [bits pf_addr]]
set third_left [expr {$die_width / 3}]
set third_right [expr {2 * $die_width / 3}]
set low [expr {max($spine_left, $third_left)}]
set high [expr {min($spine_right, $third_right)}]
set spacing [expr {min(0.576, ($high - $low - 2.0) / [llength $south])}]
place_row $south M5 south [expr {($low + $high) / 2}] $spacing 0.012 0.048

# West edge, in the row gap, south to north in ring order
set west [concat [bits ring_clk] [bits ring_rst_n] \
  [bits ring_in_valid] [bits ring_in_first] [bits ring_in_data] \
  [bits ring_out_valid] [bits ring_out_first] [bits ring_out_data]]
place_row $west M4 west [expr {$die_height / 2}] 0.288 0.012 0.048

# North edge over the spine: scan
set north [concat [bits scan_en] [bits scan_in] [bits scan_out]]
place_row $north M5 north [expr {($spine_left + $spine_right) / 2}] 0.576 0.012 0.048

# Check that every port has a pin
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "pins: [$term getName] has no pin"
  }
}

write_db $build/2_3_pins.odb
