# Clock slew repair of a routed database, at the typical corner where sign-off judges clock slew

# A clock net on which a register, clock gate or SRAM clock pin sees a slower edge than
# ECO_CLOCK_SLEW (ps) at TT, with routed nets extracted, gets a second driver: a copy of its buffer,
# fed from the same parent net, takes the sinks on one side of the cut along the sinks' longer
# extent that gives the two smallest boxes, and each of the two buffers stands at the centre of its
# group. Both groups stay at the depth of the tree that they had, so the registers' arrivals move by
# the change in load only. A slow net that an x1 clock gate drives gets the x2 gate; nets driven by
# a port or by another cell, nets whose buffer is fed by anything but a buffer, and the nets of the
# root delay chain and of repair buffers are listed and left alone. Only the buffers and gates are
# legalized. The nets whose pins change lose their wires, and the incremental global route gives
# them guides for the reroute.
#
# Nets whose slow sinks are all buffer or inverter inputs are reported and left alone. Sign-off
# judges clock slew at the clock pins of registers, and a buffer's input slew is already in the
# delay that timing gives it. In run 25 every one of the 13 nets that this stage split had only
# buffers as sinks (the two halves of the tree under the root among them), and the splits moved the
# registers' arrivals by -27.5 to +32.4 ps: the tree that read 47.6 ps of skew extracted after the
# detailed route read 67.6 ps after the route ECO.

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set limit $::env(ECO_CLOCK_SLEW)
set reports $build/reports
eco_load $input
set block [ord::get_db_block]
remove_fillers

eco_extract $build/0_clock.spef

proc sink_slew {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_property [get_pins $name] slew_max
}

# A sink that is the input of a buffer or an inverter (the tree builder's dummy loads are CKINVDC
# inverters), where sign-off does not judge clock slew
proc buffer_input {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Find the slow clock nets
set candidates {}
set gates {}
set report [open $reports/0_clock_slew.rpt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  set worst 0.0
  set over 0
  set over_judged 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set slew [sink_slew $iterm]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
      if {![buffer_input $iterm]} {
        incr over_judged
      }
    }
    lappend sinks $iterm
  }
  if {$over == 0} continue
  set driver_name port
  if {$driver ne "NULL"} {
    set driver_name "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
  }
  puts $report [format "%-60s sinks %3d over %3d (registers, gates, SRAMs %3d) worst %6.1f ps\
    driver %s" [$net getName] [llength $sinks] $over $over_judged $worst $driver_name]
  if {$over_judged == 0} {
    puts [format "eco clock: %s is over the limit (worst %.1f ps) at buffer inputs only; left alone" \
      [$net getName] $worst]
    continue
  }
  if {$driver ne "NULL" && [string match ICGx1_* [[[$driver getInst] getMaster] getName]]} {
    lappend gates [list $net $driver $worst]
    continue
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
    puts "eco clock: [$net getName] is over the limit, but its driver ($driver_name) is neither a buffer\
      with two or more sinks nor an x1 clock gate; left alone"
    continue
  }
  # Only the tree builder's own buffers (clkbuf_*) are copied. The root delay chain (delaybuf_*)
  # sets the insertion of every register, and the repair buffers (wire*, load_slew*) feed the SRAM
  # clock buffers: a copy of either would move the arrivals of whole banks or of the whole tree.
  if {![string match clkbuf_* [[$driver getInst] getName]]} {
    puts "eco clock: [$net getName] is over the limit, but its driver ($driver_name) is not a buffer of\
      the tree builder; left alone"
    continue
  }
  # A copy of the buffer loads its parent net with a second buffer input. Under a clock gate that
  # doubled the x1 gate's load: run 16 read 385 ps at the gates' outputs and 280 ps of extra
  # clock delay on their registers after the reroute. Such nets are left alone.
  set parent [[[$driver getInst] findITerm A] getNet]
  set parent_driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent_driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match BUF* $parent_driver]} {
    puts "eco clock: [$net getName] is over the limit, but its buffer is fed by\
      '$parent_driver' rather than a buffer; left alone"
    continue
  }
  lappend candidates [list $net $driver $sinks $worst]
}
close $report
puts "eco clock: [llength $candidates] clock nets with a register, gate or SRAM clock pin over\
  $limit ps at TT"

global_route -start_incremental
set before [eco_snapshot]
set placed {}

# A slow net that an x1 clock gate drives gets the x2 gate, which has the same pins
foreach gate $gates {
  lassign $gate net driver worst
  set inst [$driver getInst]
  set old [[$inst getMaster] getName]
  set new [string map {ICGx1_ ICGx2_} $old]
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco clock: could not swap [$inst getName] from $old to $new"
  }
  lappend placed [$inst getName]
  puts [format "eco clock: %s (worst %.1f ps) now driven by %s" [$net getName] $worst $new]
}
set index 0
foreach candidate $candidates {
  lassign $candidate net driver sinks worst
  set inst [$driver getInst]
  set master [$inst getMaster]
  set parent [[$inst findITerm A] getNet]

  # Split the sinks along their longer extent where the two groups' boxes are smallest, with a third
  # of the sinks at least in each group so that both buffers shed load. A split at the median put a
  # register 41 um east of its group into the western half of a slot net in run 17, which left it at
  # 76 ps of clock slew and late enough to miss hold.
  set points [lmap iterm $sinks {list $iterm {*}[iterm_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set best_cost -1
  set least [expr {max(1, ([llength $sorted] + 2) / 3)}]
  for {set cut $least} {$cut <= [llength $sorted] - $least} {incr cut} {
    set cost [expr {[half_perimeter [lrange $sorted 0 [expr {$cut - 1}]]] + \
      [half_perimeter [lrange $sorted $cut end]]}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set half $cut
    }
  }
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  # The copy drives the second half from the centre of its sinks; the buffer moves to the first's
  set copy [odb::dbInst_create $block $master "eco_clock_copy_$index"]
  set copy_net [odb::dbNet_create $block "eco_clock_net_$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach point $second {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {group cell} [list $first $inst $second $copy] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]]] / [llength $group]) - [$master getWidth] / 2}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]]] / [llength $group]) - [$master getHeight] / 2}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  lappend placed [$inst getName] [$copy getName]
  puts [format "eco clock: %s (worst %.1f ps) split, %d sinks stay on %s and %d go to %s" \
    [$net getName] $worst [llength $first] [$inst getName] [llength $second] [$copy getName]]
  incr index
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
# Legalize the buffers and gates alone; the sinks stay where they are
if {[llength $placed]} {
  eco_place $placed
}
lassign [eco_changes $before] changed nets removed
puts "eco clock: [llength $changed] cells added, moved or reconnected, [llength $nets] nets touched"
eco_update_guides $reports/0_clock_congestion.rpt
eco_unroute $nets
write_db $output
