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

# Move far clock buffers to the centre of their loads' clock pins (flow/clock_moves.tcl). The tree
# stage makes the same moves before it balances the tree, so only buffers that legalization has
# pushed away since then move here.
set block [ord::get_db_block]
source flow/clock_moves.tcl
global_route -start_incremental
lassign [clock_moves::run] moved same_row passes
puts "route repair: moved $moved clock buffers to the centre of their loads, $same_row of them across an SRAM in their own row, $passes passes"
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
