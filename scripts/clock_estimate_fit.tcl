# Clock arrivals of the registers of clk at SS on a routed database, extracted or estimated
#
# Usage: CLOCK_DB=5_2_detail_route.odb FIT_OUTPUT=folder [FIT_SPEF=file.spef] \
#          openroad -exit -no_init scripts/clock_estimate_fit.tcl
#   With FIT_SPEF, the SPEF of that database (scripts/clock_report.tcl writes one as
#   reports/clock_report.spef) is read at both corners and the arrivals go to FOLDER/extracted.txt.
#   Without it, the placement estimate is taken for each pair of clock wire resistance (kohm/um)
#   and capacitance (fF/um) of a grid around M5's values, to FOLDER/estimate_R_C.txt. Both write
#   each register's clock net to FOLDER/leaf_nets.txt.
# scripts/clock_estimate_fit.py compares the files. The fit gave the clock wire values of the
# balance in flow/cts.tcl (run 24 in the run records).

source flow/setup_corners.tcl
foreach name {CLOCK_DB FIT_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "clock fit: $name is not set"
  }
}
if {![file exists $::env(CLOCK_DB)]} {
  error "clock fit: no database $::env(CLOCK_DB)"
}
file mkdir $::env(FIT_OUTPUT)
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == CLK"]
if {![llength $pins]} {
  error "clock fit: no register clock pins"
}

# The clock net of each register, for the grouping by leaf net
set out [open $::env(FIT_OUTPUT)/leaf_nets.txt w]
foreach pin $pins {
  puts $out "[get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]"
}
close $out

proc dump {file} {
  global pins
  sta::worst_slack_cmd max
  set out [open $file w]
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} continue
    puts $out "[get_full_name $pin] [sta::time_sta_ui [dict get $times clk slow]]"
    incr count
  }
  close $out
  if {$count == 0} {
    error "clock fit: no arrival of clk written to $file"
  }
  puts "clock fit: $count arrivals in $file"
}

if {[info exists ::env(FIT_SPEF)]} {
  if {![file exists $::env(FIT_SPEF)]} {
    error "clock fit: no SPEF $::env(FIT_SPEF)"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FIT_SPEF)
  }
  dump $::env(FIT_OUTPUT)/extracted.txt
} else {
  foreach r {0.0193 0.0250 0.0320} {
    foreach c {0.1716 0.21 0.25} {
      set_wire_rc -clock -resistance $r -capacitance $c
      estimate_parasitics -placement
      dump $::env(FIT_OUTPUT)/estimate_${r}_${c}.txt
    }
  }
}
