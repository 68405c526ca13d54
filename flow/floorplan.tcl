# Core outline

source flow/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design mpf

# Measure the synthesized cells and the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Use the outline fixed at RTL freeze. It was sized for 56% utilization at 1.6:1 from the frozen
# RTL's synthesis, with the height snapped to 2.16 um (whole rows and M4 tracks, so that SRAMs flush
# with both core edges keep their pins on track) and the width to the 0.054 um site.
set width 294.246
set height 183.600

# Stop when the synthesized cells no longer start near 56%, since the outline would then need to be
# derived again
set start [expr {($cell_area + $macro_area) / ($width * $height)}]
if {$start < 0.55 || $start > 0.57} {
  error [format "floorplan: cells and macros fill %.1f%% of the frozen core, outside 55 to 57%%" [expr {100 * $start}]]
}

# Leave one snap step between die and core for the pins
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
read_constraints

# Report the outline
set record [open $build/2_1_floorplan.txt w]
foreach {name value} [list \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization [format %.4f [expr {($cell_area + $macro_area) / ($width * $height)}]] \
    core_width_um [format %.3f $width] \
    core_height_um [format %.3f $height] \
    aspect [format %.4f [expr {$width / $height}]] \
    margin_um $margin] {
  puts [format "floorplan: %-16s %s" $name $value]
  puts $record "$name $value"
}
close $record

write_db $build/2_1_floorplan.odb
