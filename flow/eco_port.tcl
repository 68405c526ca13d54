# Threshold-voltage swaps on the port paths of a routed database, one corner a session
#
# ECO_PORT_STEP = setup, at SS: the cells of each port path below ECO_PORT_SETUP_MARGIN take their
# SLVT twin, from the endpoint back towards the port, each swap kept only where it helps the path.
# Then each register on a port path whose clock arrives more than ECO_PORT_SKEW_TARGET after the
# mean takes SLVT clock buffers, from its leaf buffer up towards its clock gate, each swap kept only
# where it brings the register nearer the mean and leaves setup at SS into every register below the
# buffer at ECO_PORT_SETUP_MARGIN or at its former slack, whichever is lower. The swapped cells and
# their former cells go to ECO_PORT_SWAPS.
# ECO_PORT_STEP = hold, at FF: a swapped cell of a port path goes back to its former cell where the
# worst hold slack through its outputs is below ECO_PORT_HOLD_MARGIN, and a swapped clock buffer
# where the worst hold slack from the registers below it is.
#
# The port delays count from the register that at_mean_arrival picks from the tree's latencies when
# the constraints are read. The other ECO sessions read the constraints before any parasitics, and
# in run 19 their reference for clk was 12 ps away from sign-off's: rst_n to trig_ready read +0.9 ps
# in the flow's SS session and -11.4 ps at sign-off. These sessions read the extracted SPEF first
# and the constraints after it, in sign-off's order. LVT and SLVT twins share outline and pins, so
# no wire changes and the database needs no routing.

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set step $::env(ECO_PORT_STEP)
set swaps_file $::env(ECO_PORT_SWAPS)
set spef $::env(ECO_SPEF)
set reports $build/reports
file mkdir $reports
if {![file exists $spef]} {
  error "eco port: the routed database's SPEF $spef is missing"
}

read_db $input
read_spef $spef
set ::clock_tree_built 1
read_constraints
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "eco port: $corner corner, port delays of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
if {$step eq "hold"} {
  # Shift paths through the swapped cells are timed too
  unset_case_analysis [get_ports scan_en]
}

proc port_twin {ref to} {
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
  lindex [get_lib_cells -quiet */$twin] 0
}

proc path_slack {kind args} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}

# Registers clocked through a clock buffer or gate: its loads, through further clock cells
proc clock_sinks {cell} {
  set sinks {}
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach net [get_nets -quiet -of_objects $pins] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      set ref [get_property $load_cell ref_name]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $ref]} {
        lappend sinks {*}[clock_sinks $load_cell]
      } else {
        lappend sinks [get_full_name $load_cell]
      }
    }
  }
  return $sinks
}

proc port_report {label file} {
  set handle [open $file a]
  foreach kind {max min} {
    set worst [path_slack $kind]
    set port_worst [expr {min([path_slack $kind -from [all_inputs -no_clocks]], [path_slack $kind -to [all_outputs]])}]
    set failing [sta::endpoint_violation_count $kind]
    set line [format "%s corner, %s: worst %s slack %.2f ps, on port paths %.2f ps, %d endpoints below 0" \
      $::corner $label $kind $worst $port_worst $failing]
    puts "eco port: $line"
    puts $handle $line
  }
  close $handle
}

set report $reports/port_$step.rpt
file delete $report

if {$step eq "setup"} {
  set margin $::env(ECO_PORT_SETUP_MARGIN)
  port_report "before the port swaps" $report
  set found {}
  foreach side {from to} {
    set ports [expr {$side eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach path [find_timing_paths -path_delay max -$side $ports -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend found [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts "eco port: [llength $found] port paths below $margin ps at SS"
  set swaps {}
  foreach pair [lsort -unique $found] {
    lassign $pair from to
    set path [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
    set slack [get_property $path slack]
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        lappend names [get_full_name $cell]
      }
    }
    # From the endpoint back: the cells next to an input port drive the reset or data of many
    # registers, and the hold buffers there were put in for hold at FF
    set unique {}
    foreach name $names {
      if {$name ni $unique} {
        lappend unique $name
      }
    }
    foreach name [lreverse $unique] {
      if {$slack >= $margin} break
      if {[dict exists $swaps $name]} continue
      set cell [get_cells $name]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref] || [string match hold* $name]} continue
      set twin [port_twin $ref SL]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      set after [path_slack max -from $from -to $to]
      if {$after > $slack + 0.05} {
        puts [format "eco port: %s %s -> %s, %s to %s setup slack %.2f -> %.2f ps" \
          $name $ref [get_name $twin] $from $to $slack $after]
        dict set swaps $name [list $ref data]
        set slack $after
      } else {
        replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      }
    }
    if {$slack < $margin} {
      puts [format "eco port: %s to %s stays at %.2f ps, below the %s ps margin" $from $to $slack $margin]
    }
  }
  set data_swaps [dict size $swaps]
  puts "eco port: $data_swaps cells of port paths swapped to SLVT"

  # Registers on port paths, and their clock arrival against the mean, as sign-off's clocks check
  # measures them (midway between early and late, at the rising edge)
  set skew_target $::env(ECO_PORT_SKEW_TARGET)
  set registers [dict create]
  foreach reg [all_registers -cells] {
    dict set registers [get_full_name $reg] 1
  }
  # The registers that data ports reach and that drive outputs; the resets and the scan enable,
  # which reach nearly every register, are left out
  set data_inputs [get_ports [lsearch -all -inline -not -regexp \
    [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(rst_n|ring_rst_n|scan_en)$}]]
  # Path objects do not outlive the next search: each list is read before the next is made
  set port_regs [dict create]
  foreach search [list \
      [list -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] \
      [list -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]] {
    foreach path [find_timing_paths -path_delay max {*}$search] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [dict exists $registers [get_full_name $cell]]} {
          dict set port_regs [get_full_name $cell] 1
        }
      }
    }
  }
  proc clock_offset {reg mean} {
    set vertex [lindex [[get_pins $reg/CLK] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk]} {
      return 0
    }
    expr {[sta::time_sta_ui [lindex [dict get $times clk] 1]] - $mean}
  }
  set mean [mean_clock_arrival clk]
  set late {}
  foreach reg [dict keys $port_regs] {
    set offset [clock_offset $reg $mean]
    if {abs($offset) > $skew_target} {
      lappend late [list $offset $reg]
    }
  }
  puts [format "eco port: %d registers on port paths, %d clocked more than %s ps from the mean %.2f ps" \
    [dict size $port_regs] [llength $late] $skew_target $mean]
  foreach item [lsort -real -decreasing -index 0 $late] {
    lassign $item offset reg
    if {$offset < 0} {
      puts [format "eco port: %s clocked %.2f ps before the mean; a faster buffer would not help" $reg $offset]
      continue
    }
    # Clock cells from the register's leaf buffer up to its clock gate
    set chain {}
    set pin [get_pins $reg/CLK]
    while {1} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      set ref [get_property $cell ref_name]
      if {![regexp {^BUF} $ref]} break
      lappend chain [get_full_name $cell]
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    foreach name $chain {
      if {$offset <= $skew_target} break
      if {[dict exists $swaps $name]} continue
      set cell [get_cells $name]
      set ref [get_property $cell ref_name]
      set twin [port_twin $ref SL]
      if {$twin eq ""} continue
      set sinks [get_cells [clock_sinks $cell]]
      set setup_before [path_slack max -to $sinks]
      replace_cell $cell $twin
      set after [clock_offset $reg [mean_clock_arrival clk]]
      set setup_after [path_slack max -to $sinks]
      if {$after < $offset - 0.05 && $setup_after >= min($setup_before, $margin)} {
        puts [format "eco port: clock buffer %s %s -> %s over %d registers, %s clocked %.2f -> %.2f ps from the mean, setup into them %.2f -> %.2f ps" \
          $name $ref [get_name $twin] [llength $sinks] $reg $offset $after $setup_before $setup_after]
        dict set swaps $name [list $ref clock]
        set offset $after
      } else {
        replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      }
    }
    if {$offset > $skew_target} {
      puts [format "eco port: %s stays %.2f ps from the mean, over the %s ps target" $reg $offset $skew_target]
    }
  }
  set worst 0
  set mean [mean_clock_arrival clk]
  foreach reg [dict keys $port_regs] {
    set worst [expr {max($worst, abs([clock_offset $reg $mean]))}]
  }
  puts [format "eco port: largest clock offset of a register on a port path %.2f ps from the mean" $worst]

  set handle [open $swaps_file w]
  dict for {name entry} $swaps {
    puts $handle "$name $entry"
  }
  close $handle
  puts "eco port: [dict size $swaps] cells swapped to SLVT, [expr {[dict size $swaps] - $data_swaps}] of them clock buffers"
  port_report "after [dict size $swaps] port swaps" $report
} elseif {$step eq "hold"} {
  set margin $::env(ECO_PORT_HOLD_MARGIN)
  port_report "before the hold check of the port swaps" $report
  set handle [open $swaps_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set undone 0
  foreach line $lines {
    if {$line eq ""} continue
    if {[llength $line] != 3 || [lindex $line 2] ni {data clock}} {
      error "eco port: unparsed line '$line' in $swaps_file"
    }
    lassign $line name ref kind
    set cell [get_cells $name]
    if {$kind eq "data"} {
      set pins [get_pins -of_objects $cell -filter "direction == output"]
      set slack [path_slack min -through $pins]
    } else {
      set slack [path_slack min -from [get_cells [clock_sinks $cell]]]
    }
    if {$slack < $margin} {
      puts [format "eco port: %s back to %s, hold slack through it %.2f ps at FF" $name $ref $slack]
      replace_cell $cell [lindex [get_lib_cells */$ref] 0]
      incr undone
    } else {
      puts [format "eco port: %s keeps %s, hold slack through it %.2f ps at FF" \
        $name [get_property $cell ref_name] $slack]
    }
  }
  puts "eco port: $undone of [llength $lines] swaps undone for hold"
  port_report "after the hold check, $undone swaps undone" $report
} else {
  error "eco port: ECO_PORT_STEP must be setup or hold, not '$step'"
}
write_db $output
