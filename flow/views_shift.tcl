# Scan shift constraints for hand-off

source flow/views_setup.tcl
read_db $build/final.odb
read_spef $build/views/mpf.spef

# Write the shift mode with the built tree
set mode_sdc {constraints/mpf_shift.sdc constraints/mpf_crossings.sdc}
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $build/views/mpf_shift.sdc
puts "views: shift constraints $build/views/mpf_shift.sdc ([file size $build/views/mpf_shift.sdc] bytes)"
