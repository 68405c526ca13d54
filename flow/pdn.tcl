# Power grid

source flow/setup.tcl
read_db $build/2_5_taps.odb
read_constraints

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the M5 and M6 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh: M8 and M9 carry only power, and narrow M7 straps join them down to M6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Vias; the cut pitches on V6 and V8 keep pdngen's arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over each SRAM reach its M4 rails
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that no cell or SRAM supply pin is left open
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  error "pdn: $open supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# List the sign-off power sources: a 4 x 4 bump array in a checkerboard of VDD and VSS, one
# bump at the centre of each eighth of the width and of the height. A 4 x 2 array left 4.8% and
# 5.7% of static drop at the corner SRAMs (run 4). Each bump feeds the
# M9 straps of its net under a 16 um pad, at three heights, because M9 is thin enough that one
# point per bump overstates the drop.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sources [open $build/2_6_power_sources.txt w]
foreach column {1 3 5 7} {
  foreach row {1 3 5 7} {
    set x [expr {([$core xMin] + $column * [$core dx] / 8.0) / $dbu}]
    set y [expr {([$core yMin] + $row * [$core dy] / 8.0) / $dbu}]
    set net [expr {(($column - 1) / 2 + ($row - 1) / 2) % 2 ? "VSS" : "VDD"}]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) > 8.0} continue
        foreach offset {-8 0 8} {
          puts $sources [format "%s M9 %.3f %.3f" $net $centre [expr {$y + $offset}]]
        }
      }
    }
  }
}
close $sources
puts "pdn: power sources in $build/2_6_power_sources.txt"

write_db $build/2_6_pdn.odb
