# Threshold-voltage swap on a routed database, at SS and FF in one session
#
# The LVT and SLVT cells of the kit have the same outline and pins, so a swap between them leaves
# every wire valid and needs no routing. It runs on a database whose nets are all routed. Setup misses at SS take SLVT on the cells of their worst
# path, and hold misses at FF take LVT, each swap kept only where it helps its endpoint and does
# not break the other corner's check through the cell. The two corners share one session: the
# constraints have no generated clock, whose latency a multi-corner session would mix.

set corner_names {slow fast}
define_corners {*}$corner_names
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner -corner $::load_corner $file
}
foreach ::load_corner $corner_names {
  set ::env(FLOW_CORNER) $::load_corner
  source flow/eco_kit.tcl
}
rename read_liberty {}
rename read_liberty_corner read_liberty
source flow/eco_common.tcl
source flow/eco_slew.tcl
set corner "slow and fast"

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set setup_target $::env(ECO_VT_SETUP_MARGIN)
set hold_target $::env(ECO_VT_HOLD_MARGIN)
set max_passes $::env(ECO_VT_PASSES)
set reports $build/reports
eco_load $input

# Every net is routed; its parasitics come from the SPEF that the reroute session extracted from the
# same wires (ECO_SPEF). The session does not extract: OpenRCX rewrites the wires' encoding in the
# database (u_merge/net17663 went from 258 to 50 wire opcodes), and the incremental router then
# reads every kept net as unrouted and routes it again over its old wires (1.9 million violations
# in the first iteration on run 17's database, against 15 without the extraction).
if {[set open [eco_open_nets]]} {
  error "eco vt: $open nets of $input have no wires; the swap reads a routed database"
}
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
  error "eco vt: the rerouted database's SPEF $spef is missing"
}
foreach name $corner_names {
  read_spef -corner $name $spef
}

proc vt_report {label file} {
  set handle [open $file w]
  puts $handle $label
  foreach {name kind} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $name -sort_by_slack] 0]
    set worst [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
    set failing [llength [find_timing_paths -path_delay $kind -corner $name -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts "eco vt: $label, $name corner, worst $kind slack $worst ps, $failing endpoints below 0"
    puts $handle "$name corner worst $kind slack $worst ps, endpoints below 0: $failing"
  }
  close $handle
}

# The twin of a cell in the other flavour, if the session may use it
proc vt_twin {ref to} {
  set from [expr {$to eq "SL" ? "L" : "SL"}]
  if {![regsub "_ASAP7_75t_${from}\$" $ref "_ASAP7_75t_${to}" twin]} {
    return ""
  }
  if {$twin in $::banned_cells} {
    return ""
  }
  foreach pattern $::flow_dont_use {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  set cells [get_lib_cells -quiet */$twin]
  if {![llength $cells]} {
    return ""
  }
  lindex $cells 0
}

proc worst_slack {kind corner args} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}

proc output_pins {cell} {
  get_pins -quiet -of_objects $cell -filter "direction == output"
}

# Worst slack of the other check through a cell's outputs
proc other_slack {cell kind corner} {
  set pins [output_pins $cell]
  if {![llength $pins]} {
    return 1e9
  }
  worst_slack $kind $corner -through $pins
}

# One pass over the endpoints below the target: swap the cells of each endpoint's worst path,
# first the launching register's output stage and then along the path, until the endpoint meets the
# target. Returns the number of swaps kept.
proc vt_pass {kind corner target to other_kind other_corner other_target} {
  set kept 0
  set ends [find_timing_paths -path_delay $kind -corner $corner -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1]
  set endpoints [lmap path $ends {get_property $path endpoint}]
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $endpoint] 0]
    set slack [get_property $path slack]
    if {$slack >= $target} continue
    # Port paths are left to the one-corner sessions. The port delays refer to the register that
    # at_mean_arrival picks, and with two corners loaded it picks the register nearest the mean of
    # both: in run 19 rst_n to trig_ready read -48.2 ps here and +0.9 ps in a session of SS alone.
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet [get_full_name $endpoint]]]} {
      puts [format "eco vt: %s %s slack %.2f ps at %s is a port path; left to the one-corner sessions" \
        [get_full_name $endpoint] $kind $slack $corner]
      continue
    }
    # Path objects do not survive a swap: take the cells' names first
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        lappend names [get_full_name $cell]
      }
    }
    set seen [dict create]
    foreach name $names {
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set cell [get_cells $name]
      set ref [get_property $cell ref_name]
      # Clock gates stay as the tree was built
      if {[string match ICG* $ref]} continue
      set twin [vt_twin $ref $to]
      if {$twin eq ""} continue
      set other_before [other_slack $cell $other_kind $other_corner]
      replace_cell $cell $twin
      set after [worst_slack $kind $corner -to $endpoint]
      set other_after [other_slack $cell $other_kind $other_corner]
      if {$after > $slack + 0.05 && $other_after >= min($other_before, $other_target)} {
        puts [format "eco vt: %s %s -> %s, %s %s slack at %s %.2f -> %.2f ps" \
          $name $ref [get_name $twin] [get_full_name $endpoint] $kind $corner $slack $after]
        set slack $after
        incr kept
        lappend ::vt_swaps $name
        if {$slack >= $target} break
      } else {
        replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      }
    }
  }
  return $kept
}

# Slew misses: the driver of each pin over the limit takes SLVT, whose stronger output stage
# sharpens the edge, where that lowers the pin's slew and keeps hold at FF through the driver
proc slew_pass {target_hold} {
  set kept 0
  foreach corner {slow fast} {
    foreach name [slew_violators $corner] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} continue
      set cell [get_cells -of_objects $drivers]
      set ref [get_property $cell ref_name]
      set twin [vt_twin $ref SL]
      if {$twin eq ""} {
        puts "eco vt: $name over the slew limit at $corner, driver [get_full_name $cell] $ref has no SLVT twin"
        continue
      }
      set before [get_property $pin slew_max]
      set hold_before [other_slack $cell min fast]
      replace_cell $cell $twin
      set after [get_property $pin slew_max]
      set hold_after [other_slack $cell min fast]
      if {$after < $before && $hold_after >= min($hold_before, $target_hold)} {
        puts [format "eco vt: %s %s -> %s for the slew of %s, %.1f -> %.1f ps at the worst corner" \
          [get_full_name $cell] $ref [get_name $twin] $name $before $after]
        incr kept
        lappend ::vt_swaps [get_full_name $cell]
      } else {
        replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      }
    }
  }
  return $kept
}

set ::vt_swaps {}
vt_report "before the swap" $reports/vt_before.rpt
puts "eco vt: [llength [slew_violators slow]] pins over the slew limit at SS, [llength [slew_violators fast]] at FF"
set slew_swaps [slew_pass $hold_target]
puts "eco vt: $slew_swaps swaps to SLVT for slew"
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set setup_swaps [vt_pass max slow $setup_target SL min fast $hold_target]
  set hold_swaps [vt_pass min fast $hold_target L max slow $setup_target]
  puts "eco vt: pass $pass, $setup_swaps swaps to SLVT for setup, $hold_swaps to LVT for hold"
  if {$setup_swaps + $hold_swaps == 0} break
}
puts "eco vt: [llength [lsort -unique $::vt_swaps]] cells swapped"
vt_report "after the swap" $reports/vt_after.rpt
puts "eco vt: [llength [slew_violators slow]] pins over the slew limit at SS, [llength [slew_violators fast]] at FF"

# Hand the pins still over the limit at SS to the repeater pass of the hold session, which times
# FF only (run 29: an OR4x1 in SLVT, with no faster twin, drove 32.5 um to 0.3455 ns at SS)
set handle [open $reports/slew_left_slow.txt w]
foreach name [slew_violators slow] {
  puts $handle $name
}
close $handle
write_db $output
