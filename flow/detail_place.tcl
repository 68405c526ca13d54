# Detailed placement

source flow/setup.tcl
read_db $build/3_2_resize.odb
read_constraints

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Tie the supplies of the buffers and resized cells that repair added
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/placed.odb
