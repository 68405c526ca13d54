# Slew misses of an ECO session on a routed database

# Pins over the slew limit, read from the violator report, whose every line in the table must be a
# pin line. The corner is named in a session of several corners and left empty in one of one.
proc slew_violators {corner} {
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators {*}$options
  set text [sta::redirect_string_end]
  set pins {}
  set in_table 0
  foreach line [split $text "\n"] {
    if {[regexp {^-+$} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table || [string trim $line] eq ""} {
      set in_table [expr {$in_table && [string trim $line] ne ""}]
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed slew report line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}

proc inst_center {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  set box [$inst getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Repeaters for loads over the slew limit: on each net, a buffer halfway between the driver and
# the centre of the loads over the limit takes those loads, so that neither half of the wire is as
# long as the whole. The loads are the session's violators and the pins given. Returns the number
# of buffers added.
proc slew_repeaters {buffer_cell {pins {}}} {
  set by_net [dict create]
  foreach name [lsort -unique [concat [slew_violators ""] $pins]] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      puts "eco: $name is over the slew limit but is no cell input; left alone"
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $name
  }
  set added 0
  dict for {net loads} $by_net {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "eco: net $net has [llength $drivers] cell drivers; its [llength $loads] loads over the slew limit are left alone"
      continue
    }
    lassign [inst_center [get_full_name [get_cells -of_objects $drivers]]] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [inst_center [get_full_name [get_cells -of_objects [get_pins $load]]]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0}]
    # Without -buffer_name and -net_name the command crashes while naming the buffer
    insert_buffer -net [get_nets $net] -load_pins [get_pins $loads] -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] \
      -location [list $x $y] -buffer_name eco_slew_buffer_$added -net_name eco_slew_net_$added
    puts [format "eco: %s: a %s at (%.2f, %.2f) um takes %d loads over the slew limit" \
      $net $buffer_cell $x $y [llength $loads]]
    incr added
  }
  return $added
}
