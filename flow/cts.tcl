# Clock trees and timing repair

# Load the slow views for setup through the flow setup, and the fast views for hold. The flow setup
# reads its Liberty without a corner, which a two-corner session refuses, so its reads are pointed
# at the slow corner here.
define_corners slow fast
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner -corner slow $file
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
  read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib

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

# Build both trees from x12 buffers, in leaf clusters of up to 40 sinks (one merger entry or
# context slot behind its gate)
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 60 \
  -apply_ndr none
repair_clock_nets
detailed_placement

# Find the ungated leaf nets of a clock, below its buffers
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[string match SDF* $master]} {
      set registers 1
    }
  }
  if {$registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf buffer of the register tree
set dbu [$block getDbUnitsPerMicron]
foreach entry $srams {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e12
  foreach leaf [leaf_nets $root] {
    lassign $leaf net driver
    set buffer [$driver getBBox]
    set distance [expr {abs(([$buffer xMin] + [$buffer xMax]) / 2 - $x) + abs(([$buffer yMin] + [$buffer yMax]) / 2 - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer found for [$inst getName]"
  }
  $pin connect $best
  puts [format "cts: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {double($nearest) / $dbu}]]
}

# Time with the built tree. The SDC places the port budgets at the mean register arrival once
# clock_tree_built is set, so it is read again here.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Leave scan_en free, so that shift paths get hold repair. The functional constraints hold it at 0,
# which would leave the chains untimed.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Repair setup, then hold with a margin for the flat and extracted timing of sign-off
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement

# Report after repair
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_wns -min
report_clock_skew
report_design_area

write_db $build/4_2_cts.odb
