# Hand-off views

source flow/views_setup.tcl
read_db $build/final.odb
set views $build/views
file mkdir $views

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/mpf.lef
puts "views: abstract $views/mpf.lef ([file size $views/mpf.lef] bytes)"

# Write the netlist without fill, taps and decaps
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/mpf.v
puts "views: netlist $views/mpf.v ([file size $views/mpf.v] bytes)"

# Extract the routed nets. The rules file holds a single RC corner, so the one SPEF serves the slow,
# typical and fast views alike. A trial on an unrouted database sets VIEWS_ESTIMATE to take the
# placement estimate instead, and its views must not be handed off.
set spef $views/mpf.spef
file delete $spef
if {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE)} {
  source $rc_setup
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
  puts "views: parasitics estimated from placement, not extracted"
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}

# Stop when nothing was extracted. Extraction of an unrouted database only warns, and write_spef then
# writes no file at all.
if {![file exists $spef]} {
  error "views: no SPEF written, the database has no routed nets"
}
puts "views: parasitics $spef ([file size $spef] bytes)"

# Write the functional constraints with the built tree
read_spef $spef
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $views/mpf.sdc
puts "views: constraints $views/mpf.sdc ([file size $views/mpf.sdc] bytes)"
