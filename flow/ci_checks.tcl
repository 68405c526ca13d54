# Constraint and supply checks on the placed design

source flow/setup.tcl
read_db $build/placed.odb

# Read the constraints between markers, so that their warnings can be told apart
puts "ci: reading constraints"
read_constraints
puts "ci: constraints read"

# Fail on an unconstrained endpoint, an unclocked register, a port without delay or a loop
set timed [check_setup -verbose]
puts "ci: check_setup [expr {$timed ? "clean" : "found problems"}]"

# Fail on any supply pin left open
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "ci: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr open
    }
  }
}
puts "ci: open supply pins $open"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {!$timed || $open} {
  error "ci: constraint or supply check failed"
}
puts "ci: checks passed"
