# Clock tree balance trial on a database after the tree stage
#
# Usage: CLOCK_DB=build/flow/mpf/4_2_cts.odb [TRIAL_OUTPUT=trial.odb] [TRIAL_SKEW=35] \
#          [TRIAL_CELL=BUFx4f_ASAP7_75t_L] [TRIAL_PASSES=3] [TRIAL_REMOVE=1] \
#          openroad -exit -no_init scripts/clock_balance_trial.tcl
#
# A trial, not a flow stage: it reads the clock tree that flow/cts.tcl built and changes it in two
# steps, with the placement estimate of the tree stage (clock wires on M5) after each.
#   1. With TRIAL_REMOVE=1, every delay buffer that the tree builder left in the tree of clk
#      (*delaybuf_*, found by walking the tree from the port) is taken out and its loads joined to
#      its input net. The script's first version (commit 4069986) matched delaybuf_* by name over the
#      whole block, which also took out the four of ring_clk and missed u_counters/delaybuf_7_clk.
#   2. Delay is added at the input of tree nodes (buffers and clock gates) whose subtree arrives
#      early: top-down, each node is shifted by whole buffers of TRIAL_CELL, as far as its
#      latest register allows without passing the latest register of the tree, and only as far as
#      its earliest register needs to reach the latest less TRIAL_SKEW (rounded up). The pass repeats
#      TRIAL_PASSES times, each from new arrivals, then the new cells are legalized. Registers
#      hung directly on a node beside its child nodes get a buffer chain of their own.
# It prints register arrivals at SS by group and the worst setup and hold slack before and after.

source flow/setup.tcl
foreach name {CLOCK_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "clock trial: $name must name an existing file"
  }
}
set skew_goal [expr {[info exists ::env(TRIAL_SKEW)] ? double($::env(TRIAL_SKEW)) : 35.0}]
set cell [expr {[info exists ::env(TRIAL_CELL)] ? $::env(TRIAL_CELL) : "BUFx4f_ASAP7_75t_L"}]
set passes [expr {[info exists ::env(TRIAL_PASSES)] ? $::env(TRIAL_PASSES) : 3}]
set remove [expr {[info exists ::env(TRIAL_REMOVE)] ? $::env(TRIAL_REMOVE) : 1}]

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "clock trial: no cell $cell"
}

# Clock arrival in ps at SS of one STA pin, or "" if it has none
proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict get $times clk] 1]]
}

# Register clock pins by odb iterm id, and the SRAM clock pins
set ::reg_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
  dict set ::reg_pins [[sta::sta_to_db_pin $pin] getId] $pin
}
set ::sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]

# The clock input and output of a tree node, or {} for a sink
proc node_pins {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  if {[regexp {^(BUF|INV)} $name]} {
    return [list [$inst findITerm A] [$inst findITerm Y]]
  }
  return {}
}

# Walk the tree from a net: fill ::children (node -> child nodes), ::sinks (node -> register
# clock iterms), ::input (node -> its clock input iterm); the root node is the port net's name
proc walk {node net} {
  set ::children($node) {}
  set ::sinks($node) {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pins [node_pins $inst]
    if {[llength $pins]} {
      lassign $pins in out
      if {[$in getNet] ne $net} continue
      set child [$inst getName]
      set ::input($child) $iterm
      lappend ::children($node) $child
      set next [$out getNet]
      if {$next ne "NULL"} {
        walk $child $next
      } else {
        set ::children($child) {}
        set ::sinks($child) {}
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
      lappend ::sinks($node) $iterm
    }
  }
}

proc build_tree {} {
  global block
  array unset ::children
  array unset ::sinks
  array unset ::input
  walk ROOT [[$block findBTerm clk] getNet]
}

# Latest and earliest register arrival below every node: ::late(node), ::early(node)
proc subtree_arrivals {node} {
  set low 1e9
  set high -1e9
  foreach iterm $::sinks($node) {
    if {![dict exists $::reg_arrival [$iterm getId]]} continue
    set t [dict get $::reg_arrival [$iterm getId]]
    set low [expr {min($low, $t)}]
    set high [expr {max($high, $t)}]
  }
  foreach child $::children($node) {
    subtree_arrivals $child
    set low [expr {min($low, $::early($child))}]
    set high [expr {max($high, $::late($child))}]
  }
  set ::early($node) $low
  set ::late($node) $high
}

proc measure {label} {
  global block
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::reg_arrival [dict create]
  set groups [dict create]
  dict for {id pin} $::reg_pins {
    set t [arrival $pin]
    if {$t eq ""} continue
    dict set ::reg_arrival $id $t
    set name [get_full_name $pin]
    set group [expr {[string match *g_slot* $name] ? "slot" : ([string match u_merge* $name] ? "merger" : "other")}]
    dict lappend groups $group $t
    dict lappend groups all $t
  }
  foreach group {slot merger other all} {
    set values [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock trial: %-22s %-6s %5d registers %6.1f to %6.1f ps, spread %5.1f ps" \
      $label $group [llength $values] $low $high [expr {$high - $low}]]
  }
  set srams {}
  foreach pin $::sram_pins {
    lappend srams [arrival $pin]
  }
  puts [format "clock trial: %-22s SRAMs  %5d clock pins %6.1f to %6.1f ps" $label [llength $srams] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  puts [format "clock trial: %-22s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps (SS)" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set ::all_high [tcl::mathfunc::max {*}[dict get $groups all]]
  set ::all_low [tcl::mathfunc::min {*}[dict get $groups all]]
}

measure "as built"

# Step 1: take out the builder's delay buffers
if {$remove} {
  set removed 0
  build_tree
  foreach node [array names ::input] {
    if {![string match *delaybuf_* $node]} continue
    set inst [$block findInst $node]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL"} continue
    set loads {}
    foreach iterm [$out getITerms] {
      if {$iterm ne [$inst findITerm Y]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  puts "clock trial: $removed delay buffers taken out"
  measure "delay buffers out"
}

# Step 2: add delay at early subtrees
set added 0
proc insert_delay {node count} {
  global block master dbu
  set sink_iterm $::input($node)
  set parent [$sink_iterm getNet]
  set box [[$sink_iterm getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $sink_iterm disconnect
  set net $parent
  for {set i 0} {$i < $count} {incr i} {
    incr ::added
    set inst [odb::dbInst_create $block $master "clkbal_$::added"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "clkbal_net_$::added"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
  $sink_iterm connect $net
}

# Top-down: shift = whole buffers within the room and the need
proc balance {node shift step} {
  set room [expr {$::all_high - ($::late($node) + $shift)}]
  set need [expr {($::all_high - $::skew_goal) - ($::early($node) + $shift)}]
  if {$need <= 0} {
    return
  }
  if {$node ne "ROOT"} {
    set count [expr {min(int(floor($room / $step)), int(ceil($need / $step)))}]
    if {$count > 0} {
      insert_delay $node $count
      set shift [expr {$shift + $count * $step}]
      incr ::nodes_shifted
    }
  }
  # Registers hung directly on this node's net beside its child nodes: the early ones get a
  # buffer chain of their own, placed at their centre
  if {[llength $::children($node)] && [llength $::sinks($node)]} {
    set goal [expr {$::all_high - $::skew_goal - $shift}]
    set early {}
    set late -1e9
    set low 1e9
    foreach iterm $::sinks($node) {
      if {![dict exists $::reg_arrival [$iterm getId]]} continue
      set t [dict get $::reg_arrival [$iterm getId]]
      if {$t < $goal} {
        lappend early $iterm
        set late [expr {max($late, $t)}]
        set low [expr {min($low, $t)}]
      }
    }
    if {[llength $early]} {
      set room [expr {$::all_high - ($late + $shift)}]
      set count [expr {min(int(floor($room / $step)), int(ceil(($goal - $low) / $step)))}]
      if {$count > 0} {
        insert_sink_delay $early $count
        incr ::nodes_shifted
      }
    }
  }
  foreach child $::children($node) {
    balance $child $shift $step
  }
}

# A buffer chain from the net of a group of register clock pins to those pins
proc insert_sink_delay {iterms count} {
  global block master
  set net [[lindex $iterms 0] getNet]
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sx [$box xMin]
    incr sy [$box yMin]
    $iterm disconnect
  }
  set x [expr {$sx / [llength $iterms]}]
  set y [expr {$sy / [llength $iterms]}]
  for {set i 0} {$i < $count} {incr i} {
    incr ::added
    set inst [odb::dbInst_create $block $master "clkbal_$::added"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "clkbal_net_$::added"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

for {set pass 1} {$pass <= $passes} {incr pass} {
  build_tree
  subtree_arrivals ROOT
  # Delay of one added buffer, from a trial: the mean of the inserted buffers of the pass before,
  # or 18 ps at first
  set step [expr {[info exists ::measured_step] ? $::measured_step : 18.0}]
  set ::nodes_shifted 0
  set before $::added
  balance ROOT 0.0 $step
  puts [format "clock trial: pass %d, step %.1f ps, %d nodes shifted, %d buffers added" $pass $step \
    $::nodes_shifted [expr {$::added - $before}]]
  if {$::added > $before} {
    measure "pass $pass"
    set delays {}
    for {set i [expr {$before + 1}]} {$i <= $::added} {incr i} {
      set inst [$block findInst clkbal_$i]
      set a [arrival [get_pins clkbal_$i/A]]
      set y [arrival [get_pins clkbal_$i/Y]]
      if {$a ne "" && $y ne ""} {
        lappend delays [expr {$y - $a}]
      }
    }
    if {[llength $delays]} {
      set ::measured_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  } else {
    break
  }
}

detailed_placement
check_placement
measure "legalized"

# The tree path of the ten earliest and ten latest registers, with each node's subtree arrivals
build_tree
subtree_arrivals ROOT
proc path_to {target node trail} {
  foreach iterm $::sinks($node) {
    if {[$iterm getId] == $target} {
      return [concat $trail [list $node]]
    }
  }
  foreach child $::children($node) {
    set found [path_to $target $child [concat $trail [list $node]]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}
set order [lsort -real -stride 2 -index 1 [dict get [dict create {*}$::reg_arrival]]]
foreach {label ids} [list earliest [lrange $order 0 9] latest [lrange $order end-9 end]] {
  foreach {id t} $ids {
    set path [path_to $id ROOT {}]
    set text {}
    foreach node [lrange $path 1 end] {
      lappend text [format "%s(%.0f-%.0f)" $node $::early($node) $::late($node)]
    }
    puts [format "clock trial: %s %.1f ps %s: %s" $label $t [get_full_name [dict get $::reg_pins $id]] [join $text " > "]]
  }
}
report_clock_skew -setup

if {[info exists ::env(TRIAL_OUTPUT)]} {
  write_db $::env(TRIAL_OUTPUT)
}
