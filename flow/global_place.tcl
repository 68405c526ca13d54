# Global placement

source flow/setup.tcl
read_db $build/2_6_pdn.odb
read_constraints

# Place for timing and routability, with a cell of padding each side to leave room for later repair.
# Routability mode is on because the first timing-only placement diverged at 21% overflow and its
# global route could not clear the channel overflow.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
