# Timing model of one corner

set corner $::env(VIEW_CORNER)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "views: VIEW_CORNER must be one of [dict keys $tags], not '$corner'"
}

# Load only this corner's cell views. The flow setup reads the SS files, so its reads are pointed at
# the corner's files of the same name. The SRAM has a typical view only, which every corner reads.
set tag [dict get $tags $corner]
rename read_liberty read_liberty_kit
proc read_liberty {file} {
  read_liberty_kit [string map [list _SS_ _${::tag}_] $file]
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_kit read_liberty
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
