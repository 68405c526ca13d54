# Detailed placement

source flow/setup.tcl
read_db $build/3_2_resize.odb
read_constraints

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

write_db $build/placed.odb
