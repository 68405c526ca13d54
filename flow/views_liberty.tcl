# Timing model of one corner

# Load only this corner's cell views
source flow/views_setup.tcl
puts "views: $corner corner, [llength [get_libs *]] Liberty files"

read_db $build/final.odb
read_spef $build/views/mpf.spef

# Read the functional constraints without their outside drivers and loads. The model would count
# both into every arc, on top of the driver and load that the next level gives each port.
set boundary {set_driving_cell set_load}
foreach command $boundary {
  rename $command ${command}_kit
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints
foreach command $boundary {
  rename $command {}
  rename ${command}_kit $command
}

# Write the model
set liberty $build/views/mpf_$corner.lib
write_timing_model -library_name mpf_$corner -cell_name mpf $liberty
puts "views: $corner model $liberty ([file size $liberty] bytes)"
