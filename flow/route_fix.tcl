# Clock buffer placement and electrical repair after global routing, at the slow corner

# Run 4's sign-off failed the clock slew limit (209.7 ps at TT against 60 ps, 339 pins): the
# buffers of the gated context-slot and merger-entry branches had been legalized beside the SRAM
# columns, 25 to 35 um from their flops in the channels, and their nets detoured around the SRAMs
# (about 150 um of wire for 14 flops). Moving each clock buffer that stands more than 12 um from
# the centre of its loads back to that centre, and legalizing, took the global-route estimate at
# TT from 328 pins over the limit to 4 on run 4's database. Its signal slew misses (543 pins at
# SS) came from repair_design having last run on placement estimates.
source flow/setup_corner.tcl
source flow/route_common.tcl
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
file mkdir $build/reports
route_load $input
route_report before

# Move far clock buffers to the centre of their loads' clock pins
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
proc on_sram {x y} {
  foreach box $::sram_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc crosses_sram {x0 y0 x1 y1} {
  for {set step 0} {$step <= 200} {incr step} {
    if {[on_sram [expr {$x0 + ($x1 - $x0) * $step / 200.0}] [expr {$y0 + ($y1 - $y0) * $step / 200.0}]]} {
      return 1
    }
  }
  return 0
}
set same_row 0
global_route -start_incremental
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    # Pin places, so that an SRAM's buffer is judged against the SRAM's clock pin and not the
    # middle of the macro
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "route repair: no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_x $x
      set driver_y $y
    } else {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {$driver eq "" || $loads == 0 || ![string match "clkbuf_*" [$driver getName]]} continue
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / 1000.0}]
  if {$distance > 12.0} {
    # Cross an SRAM in the buffer's own row. Moved onto the centre of their loads, the sixteen
    # tree-slot buffers beside bank 9 landed together near y = 120 um in the channel beyond it, and
    # their input nets crossed the SRAM on M6 in the two gcell rows that the read buses of banks 9
    # and 11 already filled (run 6: 53 router violations there).
    if {![on_sram $centre_x $centre_y] && ![on_sram $centre_x $driver_y] &&
        [crosses_sram $driver_x $driver_y $centre_x $centre_y]} {
      set centre_y $driver_y
      incr same_row
    }
    # Put the buffer's output pin on the centre
    lassign [$driver getLocation] origin_x origin_y
    $driver setLocation [expr {int($centre_x - ($driver_x - $origin_x))}] \
      [expr {int($centre_y - ($driver_y - $origin_y))}]
    incr moved
  }
}
puts "route repair: moved $moved clock buffers to the centre of their loads, $same_row of them across an SRAM in their own row"
route_update
route_report "after the clock buffers"

# Repair slew and capacitance with the routed estimate
global_route -start_incremental
repair_design -verbose
route_update
route_report "after repair_design"

# Give each load of a constant its own tie cell. Synthesis left constants as a tie cell and
# buffers, and the one that holds bit 0 of the SRAM write data low drove all sixteen SRAMs across
# the core (run 4: 1.27 ns of slew at SS, the worst pin of the sign-off); repair_design skips
# constant nets. The buffers go, and each load gets a tie at its pin, which the legalizer then
# moves beside it. (repair_tie_fanout stopped with a floating point exception in the
# legalizer here.) This step comes last in the session: after cells are made and removed
# through the database, the resizer stops on an inconsistent parasitics state (EST-0104).
global_route -start_incremental
set removed 0
set ties 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {![string match "TIE*" [$master getName]]} continue
  set tie_out ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set tie_out $iterm }
  }
  if {$tie_out eq "" || [$tie_out getNet] eq "NULL"} continue
  set tie_net [$tie_out getNet]
  # Hand each buffer's loads to the tie's net and drop the buffer
  foreach load [$tie_net getITerms] {
    set buffer [$load getInst]
    if {$buffer eq $tie || ![string match "BUF*" [[$buffer getMaster] getName]]} continue
    foreach buffer_pin [$buffer getITerms] {
      if {![$buffer_pin isOutputSignal] || [$buffer_pin getNet] eq "NULL"} continue
      set buffer_net [$buffer_pin getNet]
      if {[llength [$buffer_net getBTerms]] > 0} {
        error "route repair: constant buffer [$buffer getName] drives a port"
      }
      foreach moved_pin [$buffer_net getITerms] {
        if {[$moved_pin getInst] ne $buffer} {
          $moved_pin disconnect
          $moved_pin connect $tie_net
        }
      }
    }
    odb::dbInst_destroy $buffer
    incr removed
  }
  if {[llength [$tie_net getBTerms]] > 0} continue
  # One tie for each load, placed on the load's pin
  foreach load [$tie_net getITerms] {
    set inst [$load getInst]
    if {$inst eq $tie} continue
    set new_tie [odb::dbInst_create $block $master "route_tie_$ties"]
    set new_net [odb::dbNet_create $block "route_tie_net_$ties"]
    lassign [$load getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    [$new_tie findITerm [[$tie_out getMTerm] getName]] connect $new_net
    $load disconnect
    $load connect $new_net
    incr ties
  }
  odb::dbInst_destroy $tie
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "route repair: removed $removed buffers behind tie cells, placed $ties tie cells"
route_update
route_report "after the tie cells"
write_db $output
