# Scan chain stitching

source flow/setup.tcl
read_db $build/placed.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock
set flops {clk {} ring_clk {}}
set unclocked 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    puts "scan: [$inst getName] is clocked from '$root'"
    incr unclocked
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}
if {$unclocked} {
  error "scan: $unclocked flops on neither clk nor ring_clk"
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops ring_clk]] on ring_clk"

# Order a group of flops as a U: south through the west half, back north through the east half, in
# serpentine strips, so that both ends of the chain lie near the scan pins on the north edge
proc u_order {group strip} {
  set group [lsort -real -index 0 $group]
  set half [expr {[llength $group] / 2}]
  set order {}
  foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] direction {south north} {
    set strips {}
    foreach flop $part {
      dict lappend strips [expr {int(floor([lindex $flop 1] / $strip))}] $flop
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -real -index 0 [dict get $strips $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return [lmap flop $order {lindex $flop 2}]
}

# Move a synchronizer's first stage away from the end of a chain, because its output must feed its
# second stage and nothing else
proc first_stage {inst} {
  regexp {_sync[./]stage\\?\[0\\?\]} [$inst getName]
}
proc clear_end {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_stage [lindex $chain $last]]} {
    incr last -1
  }
  set moved [lindex $chain $last]
  return [concat [lreplace $chain $last $last] [list $moved]]
}

# Cut the clk flops into seven slices from west to east, balanced to one flop
set strip 5.4
set core_flops [lsort -real -index 0 [dict get $flops clk]]
set total [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$total / 7 + ($chain < $total % 7 ? 1 : 0)}]
  set slice [lrange $core_flops $start [expr {$start + $length - 1}]]
  lappend chains [clear_end [u_order $slice $strip]]
  incr start $length
}
lappend chains [clear_end [u_order [dict get $flops ring_clk] $strip]]

# Find the net that a scan input port reaches, past its input buffer. A port that the RTL leaves
# unread has no buffer, so it gets one at the pin: without it, hold repair cannot delay the path
# from the port to the first scan flop.
proc input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads]} {
    error "scan: $port already has loads"
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
  set output [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

# Drive a scan output from a chain's last QN in place of the RTL's constant. An output buffer,
# where there is one, stays in place.
proc drive_output {port source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set tied $net
    if {$net ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $source
  }
  if {$tied eq "NULL"} {
    return
  }

  # Remove the tie, and its net once nothing else reads it
  foreach iterm [$tied getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: $port is driven by [$tie getName], not a tie cell"
    }
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $tied
      odb::dbInst_destroy $tie
    }
  }
}

# Stitch each chain from scan_in through SI and QN to scan_out
set record [open $build/scan_chains.txt w]
puts $record [format "%-6s %-9s %7s %-9s  %s" chain clock flops scan_out "first flop, last flop"]
set index 0
foreach chain $chains {
  set previous [input_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_output "scan_out\[$index\]" $previous
  set length [llength $chain]
  set clock [expr {$index < 7 ? "clk" : "ring_clk"}]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts [format "scan: chain %d on %s, %d flops, scan_out %s" $index $clock $length $polarity]
  puts $record [format "%-6d %-9s %7d %-9s  %s, %s" $index $clock $length $polarity \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $record

# Check that no chain ends on a synchronizer's first stage
foreach chain $chains {
  if {[first_stage [lindex $chain end]]} {
    error "scan: a chain ends on [[lindex $chain end] getName]"
  }
}

# Buffer scan_en and the long scan wires. The functional constraints hold scan_en at 0, which hides
# its 7,900 loads from repair, so the case is lifted here.
unset_case_analysis [get_ports scan_en]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $build/4_1_scan.odb
