# Extraction of a routed database

# Extract in a session that writes no database and routes nothing. On run 6's database the detailed
# router reached four million violations in its first iteration in a session that had extracted and
# repaired, against a few hundred in a fresh session.
source flow/setup.tcl
read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set spef $::env(ECO_SPEF)
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "route eco: extraction wrote no SPEF, the database has no routed nets"
}
puts "route eco: parasitics $spef ([file size $spef] bytes)"
