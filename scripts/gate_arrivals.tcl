# Clock arrival and slack of the registers behind each clock gate
#
# Usage: CLOCK_DB=build/flow/mpf/5_1_1_fix.odb openroad -exit -no_init scripts/gate_arrivals.tcl
# Reads a globally routed database with the global-route estimate at one corner (default SS). For
# each clock gate it prints its registers, their mean late clock arrival, the gate's own clock
# arrival, the worst setup slack at the registers' data pins (capture) and outputs (launch), in
# ps, and the CTS delay buffers straight in front of the gate. GATE_PATTERN (a glob on the gate's
# name, default every gate) narrows the list. Gates are sorted by their registers' mean arrival.

if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) slow
}
source flow/setup_corner.tcl
set database $::env(CLOCK_DB)
if {![file exists $database]} {
  error "gate arrivals: no database $database"
}
set pattern [expr {[info exists ::env(GATE_PATTERN)] ? $::env(GATE_PATTERN) : "*"}]
read_db $database
set ::clock_tree_built 1
read_constraints
estimate_parasitics -global_routing

# Registers behind a gate, through the buffers of its tree
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend registers {*}[gated_registers $output]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers [$inst getName]
    }
  }
  return $registers
}
proc pin_value {name property} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin $property]
  if {$value eq "" || [string is double -strict $value] == 0} {
    return ""
  }
  return $value
}

set rows {}
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {![string match $pattern [$gate getName]]} continue
  set registers [gated_registers [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set total 0.0
  set capture 1e9
  set launch 1e9
  foreach register $registers {
    set arrival [pin_value $register/CLK arrival_max_rise]
    if {$arrival eq ""} {
      error "gate arrivals: no clock arrival at $register/CLK"
    }
    set total [expr {$total + $arrival}]
    foreach {pin side} {D capture QN launch Q launch} {
      set slack [pin_value $register/$pin slack_max]
      if {$slack ne ""} {
        set $side [expr {min([set $side], $slack)}]
      }
    }
  }
  # CTS delay buffers between the gate and the tree
  set delay_buffers 0
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *delaybuf_* [$driver getName]]} break
    incr delay_buffers
    set net [[$driver findITerm A] getNet]
  }
  set mean [expr {$total / [llength $registers]}]
  lappend rows [list $mean [format "%5d %7.1f %7.1f %8s %8s %3d  %s" [llength $registers] $mean \
    [pin_value [$gate getName]/CLK arrival_max_rise] \
    [expr {$capture < 1e9 ? [format %.1f $capture] : "--"}] \
    [expr {$launch < 1e9 ? [format %.1f $launch] : "--"}] $delay_buffers [$gate getName]]]
}
if {![llength $rows]} {
  error "gate arrivals: no clock gate matches '$pattern'"
}
puts "gate arrivals: $corner corner, [llength $rows] gates, $database"
puts "regs    mean    gate  capture   launch dly  gate"
foreach row [lsort -real -index 0 $rows] {
  puts [lindex $row 1]
}
