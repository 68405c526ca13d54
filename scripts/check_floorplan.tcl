# Floorplan and scan check

# Run as: openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_ODB naming the database
# (default BUILD/placed.odb) and BUILD the flow's folder.
set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check: ok   $message"
}

# Corners of a box as a list, widened by a margin in database units
proc corners {box {margin 0}} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0}]
}

if {[catch {
source flow/setup.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/placed.odb"}]
puts "check: reading $odb"
read_db $odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Outline: 1.6:1 within 1%
set aspect [expr {$width / $height}]
set text [format "core %.2f x %.2f um, aspect %.4f" $width $height $aspect]
if {abs($aspect / 1.6 - 1) <= 0.01} { pass $text } else { fail "$text, not 1.6 within 1%" }

# Starting utilization: synthesized cells and macros over the core, 56% within a point
set record "$build/2_1_floorplan.txt"
set settings {}
set handle [open $record]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 2} { error "unreadable line in $record: $line" }
  dict set settings {*}$line
}
close $handle
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set utilization [expr {100 * ([dict get $settings cell_area_um2] + $macro_area) / ($width * $height)}]
set text [format "starting utilization %.2f%% (cells %.0f um2 at synthesis, macros %.0f um2)" \
  $utilization [dict get $settings cell_area_um2] $macro_area]
if {abs($utilization - 56) <= 1} { pass $text } else { fail "$text, not 56% within a point" }
foreach {name value} [list core_width_um $width core_height_um $height] {
  if {abs([dict get $settings $name] - $value) > 0.001} {
    fail "$name is [dict get $settings $name] at floorplan but $value in the database"
  }
}

# Macros: sixteen, fixed, inside the core, flush north or south, on the grid, apart
if {[llength $macros] == 16} { pass "16 SRAMs" } else { fail "[llength $macros] SRAMs, expected 16" }
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set columns {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    fail "$name is flush with neither the north nor the south core edge"
  }
  dict lappend columns [$box xMin] $inst
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Columns west to east alternate MY and R0, in pairs across 12 um channels, spine in the middle
set lefts [lsort -integer [dict keys $columns]]
if {[llength $lefts] != 8} {
  fail "[llength $lefts] SRAM columns, expected 8"
} else {
  set index 0
  foreach left $lefts {
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    set column [dict get $columns $left]
    if {[llength $column] != 2} { fail "column at [um $left] um holds [llength $column] SRAMs" }
    foreach inst $column {
      if {[$inst getOrient] ne $wanted} {
        fail "[$inst getName] is [$inst getOrient], column $index wants $wanted"
      }
    }
    incr index
  }
  set box0 [[lindex [dict get $columns [lindex $lefts 0]] 0] getBBox]
  set macro_width [um [$box0 getDX]]
  set macro_height [um [$box0 getDY]]
  foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    set channel [expr {[um [lindex $lefts [lindex $pair 1]]] - [um [lindex $lefts [lindex $pair 0]]] - $macro_width}]
    if {abs($channel - 12) > 0.06} { fail [format "channel of columns %s is %.2f um, not 12" $pair $channel] }
  }
  set spine [expr {[um [lindex $lefts 4]] - [um [lindex $lefts 3]] - $macro_width}]
  set gap [expr {$height - 2 * $macro_height}]
  set text [format "bank groups in MY/R0 pairs across 12 um channels, spine %.2f um, row gap %.2f um" $spine $gap]
  if {$spine >= 100 && $gap >= 8} { pass $text } else { fail "$text, too narrow" }
}

# Keep-outs: no row and no standard cell within 2 um of an SRAM
set halo [expr {round(2.0 * $dbu)}]
set keepouts [lmap inst $macros {corners [$inst getBBox] $halo}]
foreach kind {rows cells} {
  set crowded 0
  set example ""
  set objects [expr {$kind eq "rows" ? [$block getRows] : [$block getInsts]}]
  foreach object $objects {
    if {$kind eq "cells" && ([[$object getMaster] isBlock] || ![$object isPlaced])} continue
    set box [corners [$object getBBox]]
    foreach keepout $keepouts {
      if {[overlap $box $keepout]} {
        incr crowded
        set example "[$object getName] at [lmap value $box {um $value}]"
        break
      }
    }
  }
  if {$crowded == 0} {
    pass "no $kind in the 2 um keep-out around the SRAMs"
  } else {
    fail "$crowded $kind inside the 2 um SRAM keep-out, for example $example"
  }
}

# Pins: edge, span and ring order
proc pin_place {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL" || [llength [$term getBPins]] == 0} { return {} }
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set misplaced 0
set ring_order {}
set signal_terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_terms [$term getName]
  }
}
foreach term [lsort -dictionary $signal_terms] {
  set place [pin_place $term]
  if {![llength $place]} { fail "$term has no pin"; incr misplaced; continue }
  lassign $place x y left bottom right top
  if {[regexp {^(trig_|pf_|clk$|rst_n$)} $term]} {
    if {$bottom > 0.001 || $x < $die_width / 3 || $x > 2 * $die_width / 3} {
      fail "$term is not on the middle third of the south edge"; incr misplaced
    }
  } elseif {[regexp {^ring_} $term]} {
    if {$left > 0.001} { fail "$term is not on the west edge"; incr misplaced }
  } elseif {[regexp {^scan_} $term]} {
    if {$top < $die_height - 0.001} { fail "$term is not on the north edge"; incr misplaced }
  } else {
    fail "$term has no planned edge"; incr misplaced
  }
}
set order {ring_clk ring_rst_n ring_in_valid ring_in_first}
for {set bit 0} {$bit < 16} {incr bit} { lappend order "ring_in_data\[$bit\]" }
lappend order ring_out_valid ring_out_first
for {set bit 0} {$bit < 16} {incr bit} { lappend order "ring_out_data\[$bit\]" }
set last -1
foreach name $order {
  set place [pin_place $name]
  if {![llength $place]} { fail "ring port $name has no pin"; incr misplaced; continue }
  set y [lindex $place 1]
  if {$y <= $last} { fail "$name breaks the ring order on the west edge"; incr misplaced }
  set last $y
}
if {$misplaced == 0} { pass "pins on their edges, ring ports in ring order south to north" }

# Routing layers: M2 to M7 in the flow's settings
set settings_text [exec cat flow/setup.tcl]
if {[regexp {set_routing_layers -signal M2-M7 -clock M[2-7]-M7} $settings_text]} {
  pass "flow routes signals and clocks up to M7 from M2"
} else {
  fail "flow/setup.tcl does not limit routing to M2-M7"
}
# Scan: every flop an SDFH with SE on scan_en
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follow a net through repair buffers to the pins that it really drives
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Follow a net back through repair buffers to the net that feeds them
# Remember each answer, because every flop asks again for the same scan enable net.
proc source_net {net} {
  global source_cache
  if {[info exists source_cache($net)]} { return $source_cache($net) }
  set source_cache($net) [find_source_net $net]
  return $source_cache($net)
}
proc find_source_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} { return $net }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [source_net [$input getNet]] }
    }
  }
  return $net
}

# The instance that drives a net, behind any repair buffers
proc driver {net} {
  foreach iterm [[source_net $net] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

set scan_enable [$block findNet scan_en]
set flops 0
set plain 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr flops
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || [source_net $se] ne $scan_enable} {
      fail "[$inst getName] has SE off scan_en"
      incr plain
    }
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} {
      fail "[$inst getName] has SI open"
      incr plain
    } elseif {[driver $si] ne $inst} {
      incr stitched
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
    incr plain
  }
}
if {$flops == 0} { fail "no scan flops" } elseif {$plain == 0} { pass "$flops flops, every one SDFH with SE on scan_en" }

# Chains: once stitched, eight chains from scan_in to scan_out, 0 to 6 balanced within one flop
if {$stitched == 0} {
  puts "check: note chains not stitched yet, every SI holds its own QN"
} else {
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set seen {}
    set last "NULL"
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          break
        }
      }
      if {$next eq "NULL" || [dict exists $seen [$next getName]]} break
      dict set seen [$next getName] 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    if {$last eq "NULL" || [driver $out] ne $last} { fail "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $length
  }
  set core_lengths [lrange $lengths 0 6]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {[tcl::mathop::+ {*}$lengths] != $flops} { fail "chains hold [tcl::mathop::+ {*}$lengths] of $flops flops" }
  if {$spread <= 1} { pass "chains $lengths, 0 to 6 within one flop" } else { fail "chains 0 to 6 differ by $spread flops: $lengths" }
}
} message]} {
  puts "check: FAIL could not run: $message"
  incr failures
}

if {$failures} {
  puts "check: FAILED with $failures failures"
  exit 1
}
puts "check: PASSED"
