# Taps and endcaps

source flow/setup.tcl
read_db $build/2_4_scan.odb
read_constraints

# Cut the rows 2 um clear of every SRAM, then cap both ends of every row, short rows in the channels
# and the row gap too, and tap each row every 25 um so that no cell is farther than the kit's 30 um.
set tap TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 2 -halo_width_y 2

# Count the rows and their taps
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap} { incr taps }
}
puts "taps: [llength [$block getRows]] rows, $taps taps and endcaps"

write_db $build/2_5_taps.odb
