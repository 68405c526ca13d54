# Hold and slew repair of the last ECO round, at the fast corner, on a routed database
#
# As the first round's hold session (flow/eco_hold.tcl), but only the nets whose connections
# change, and the nets of cells that are added, resized or moved, lose their wires. A register whose
# scan or data input moves to a new hold buffer keeps the wires of its clock and other nets.

source flow/eco_kit.tcl
source flow/eco_common.tcl
source flow/eco_slew.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set reports $build/reports
eco_load $input
set block [ord::get_db_block]

# Pins of every net, as instance and pin names
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc inst_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Parasitics: the placement estimate for every net, replaced by the SPEF of the rerouted database
# (ECO_SPEF) for the routed nets, whose wires the threshold-voltage swaps kept. The session does not
# extract, since OpenRCX rewrites the wires' encoding in the database and the incremental router
# then routes every kept net again (see flow/eco_vt.tcl).
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
  error "eco: the rerouted database's SPEF $spef is missing"
}
estimate_parasitics -placement
read_spef $spef
eco_report "before the last hold and slew repair, routed nets extracted" $reports/2_hold_before.rpt

global_route -start_incremental
set before [eco_snapshot]
set pins_before [net_pins]
set places_before [inst_places]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
# Loads over the slew limit at FF get a repeater halfway along their wire. Run 18's four pins over
# the limit at FF sat on one long net of a BUFx24 repeater, whose slew the wire sets, so a
# threshold-voltage swap of the driver gained 1.3 ps of 5 (flow/eco_vt.tcl). repair_design is not
# used here: on the rerouted database it stops with RSZ-0074, since the guides that the router saved
# do not form a tree for every net.
# Pins that the SLVT stage left over the limit at SS join them.
set slow_file $reports/slew_left_slow.txt
if {![file exists $slow_file]} {
  error "eco: the SLVT stage's list of pins over the slew limit at SS, $slow_file, is missing"
}
set handle [open $slow_file]
set slow_pins [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
puts "eco: [llength $slow_pins] pins over the slew limit at SS from the SLVT stage: $slow_pins"
puts "eco: [slew_repeaters BUFx6f_ASAP7_75t_L $slow_pins] repeaters for loads over the slew limit"
lassign [eco_changes $before] changed
eco_place $changed
eco_report "after the last hold and slew repair, changed nets estimated" $reports/2_hold_after.rpt

# Nets whose pins changed, and every net of a cell that is new, resized or moved
set nets [dict create]
set pins_after [net_pins]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set nets $name 1
  }
}
set places_after [inst_places]
set placed 0
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
  incr placed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
puts "eco: [llength $changed] cells changed, $placed of them new, resized or moved,\
  [dict size $nets] nets with new pins or on those cells"
eco_update_guides $reports/2_hold_congestion.rpt
eco_unroute [dict keys $nets]
write_db $output
