# Clock arrival at port registers and SRAMs
#
# Usage: CLOCK_DB=build/flow/mpf/4_2_cts.odb openroad -exit -no_init scripts/clock_report.tcl
# Spread is the largest distance of one arrival from the mean of its group.

source flow/setup_corners.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build/4_2_cts.odb"}]
if {![file exists $database]} {
  error "clock report: no database $database"
}
read_db $database
set ::clock_tree_built 1
read_constraints

# A routed database is extracted, as sign-off extracts it, and the SPEF read at both corners; an
# unrouted one takes the placement estimate. Run 21's final database read 220.9 ps of insertion and
# 69.5 ps of skew with the global-route estimate that this script used before (EST-0026: many nets
# had no route in it), and 369.9 ps and 113.7 ps extracted; the extracted mean arrival at SS, 306.3
# ps, is sign-off's (306.4 ps).
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
file mkdir $build/reports
if {$routed} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build/reports/clock_report.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "clock report: extraction wrote no SPEF"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# Collect the clock pins of the registers on functional port paths
set inputs {}
set outputs {}
foreach port [get_ports {trig_* pf_* ring_in_* ring_out_* rst_n ring_rst_n}] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set inst [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $inst ref_name]]} {
    dict set port_pins [get_full_name $inst] [get_pins -of_objects $inst -filter "name == CLK"]
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input" && [llength [get_ports -quiet [get_full_name $pin]]] == 0} {
    set inst [get_cells -of_objects $pin]
    dict set port_pins [get_full_name $inst] $pin
  }
}

# Collect the SRAM clock pins
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]

# Gather arrivals by clock and corner for a list of clock pins
proc arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        dict lappend found "$clock $corner" [sta::time_sta_ui $time]
      }
    }
  }
  return $found
}

# Print insertion delay and spread for each group
set report [open $build/reports/clock.rpt w]
set header [format "%-16s %-9s %-5s %6s %9s %9s %9s %9s" group clock corner pins "min ps" "max ps" "mean ps" "spread ps"]
puts $header
puts $report $header
set registers [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == CLK"]
set tree_figures {}
foreach {group pins} [list "port registers" [dict values $port_pins] SRAMs $sram_pins "all registers" $registers] {
  dict for {key values} [arrivals $pins] {
    lassign $key clock corner
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    set line [format "%-16s %-9s %-5s %6d %9.1f %9.1f %9.1f %9.1f" $group $clock $corner [llength $values] \
      $low $high $mean $spread]
    puts $line
    puts $report $line
    if {$group eq "all registers" && $clock eq "clk" && $corner eq "slow"} {
      set tree_figures [list $high [expr {$high - $low}]]
    }
  }
}

# Hold the core tree to the specification's targets at SS: 350 ps insertion, 58 ps skew
if {![llength $tree_figures]} {
  close $report
  error "clock report: no arrivals of clk at the slow corner"
}
lassign $tree_figures insertion skew
set verdict [expr {$insertion <= 350.0 && $skew <= 58.0 ? "PASS" : "FAIL"}]
set line [format "clock report: clk at SS, insertion %.1f ps (at most 350), skew %.1f ps (at most 58): %s" \
  $insertion $skew $verdict]
puts $line
puts $report $line
close $report

# Report the tool's own skew figures
report_clock_skew -setup
report_clock_skew -hold

if {$verdict ne "PASS"} {
  exit 1
}
