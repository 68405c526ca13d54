# Clock trees

source flow/setup_corners.tcl

read_db $build/4_1_scan.odb
read_constraints

# Estimate clock wires on M5, where the tree is routed, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off clk, so that the tree builder does not give them a macro tree of their
# own that arrives well before the registers
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Build both trees from x12 buffers, in leaf clusters of up to 20 sinks within 30 um. Clusters of 40
# within 60 um left leaf buffers of 58 to 96 ps and 124 ps of setup skew into the merger entries
# (run 4).
#
# No delay buffers are added in front of the register tree. The builder put six of them (about
# 120 ps) at its root to match the late arrival of the gated branches, so every path between two
# registers carried them unshared, and the 5% derate on that length alone cost about 12 ps. On run
# 6's placement with the merger's gates removed, the worst slack after the tree was -95.8 ps with
# them and -86.5 ps without (run 7 in the run records).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -delay_buffer_derate 0 \
  -apply_ndr none

# Find the nets one level above the register leaves: each drives a buffer whose output reaches
# scan flops directly. The gates' branches are left out, since they are built shallower.
proc leaf_parent_nets {net} {
  set parents {}
  set drives_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend parents {*}[leaf_parent_nets $output]
    foreach sink [$output getITerms] {
      if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
        set drives_leaf 1
        break
      }
    }
  }
  if {$drives_leaf} {
    lappend parents $net
  }
  return $parents
}

# Give each SRAM its own x12 buffer beside its clock pin, driven from the nearest leaf parent. The
# buffer then stands at the depth of the leaf buffers, so the SRAM is clocked with the registers,
# and no leaf net carries a long wire to a macro.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $srams {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e12
  foreach net [leaf_parent_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [[$iterm getInst] getBBox]
      set distance [expr {abs(([$driver xMin] + [$driver xMax]) / 2 - $x) + abs(([$driver yMin] + [$driver yMax]) / 2 - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf parent net found for [$inst getName]"
  }

  # Place the buffer in the channel, 3 um off the pin edge that faces it
  set name [string map {/ _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$name"]
  set macro [$inst getBBox]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set buffer_x [expr {[$macro xMin] - 3 * $dbu - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro xMax] + 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "clknet_sram_$name"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  puts [format "cts: %s on %s, buffer %.1f um from its parent" [$inst getName] [$best getName] [expr {double($nearest) / $dbu}]]
}

# Join the supplies of the new buffers and legalize them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
repair_clock_nets
detailed_placement
check_placement

# Take the builder's delay buffers out of the tree of clk (flow/clock_balance.tcl), then move far
# clock buffers to the centre of their loads (flow/clock_moves.tcl), so that the balance below sees
# the tree and the places that the route stages keep
source flow/clock_balance.tcl
clock_balance::remove_delay_buffers
source flow/clock_moves.tcl
lassign [clock_moves::run] moved same_row passes
puts "cts: moved $moved clock buffers to the centre of their loads, $same_row of them across an SRAM in their own row, $passes passes"
detailed_placement
check_placement

# Balance the register tree of clk (flow/clock_balance.tcl): whole delay cells at the inputs of
# early subtrees, to a goal of 35 ps between the earliest and latest register. On run 22's tree, with clock wires estimated on M5, this took the spread from
# 87.6 ps to 36.1 ps and the global-route setup WNS from -25.9 to -16.1 ps (run 23, trial e).
#
# The balance estimates clock wires at 25 ohm/um and 0.21 fF/um instead of M5's 19.3 and 0.172,
# fitted to run 22's routed tree (scripts/clock_estimate_fit.tcl): over its 551 leaf nets, extracted
# less estimated arrival varies by 4.5 ps (standard deviation of the nets' means) against 8.2 ps
# with M5, and the 200 earliest and 200 latest registers are off by 17.6 and 15.6 ps, against 10.8
# and 25.5 ps with M5. With M5 the estimate reads long branches too early, so a tree balanced on it
# spreads by about 15 ps more once routed.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -resistance 0.025 -capacitance 0.21
estimate_parasitics -placement
set clock_balance::remove 0
clock_balance::run

# Report the tree with its clock estimate
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db $build/4_2_cts.odb
