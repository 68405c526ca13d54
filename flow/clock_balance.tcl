# Balance of the register tree of clk after the tree builder
#
# Sourced by flow/cts.tcl after the SRAM clock buffers, and by scripts/clock_balance_trial.tcl. The
# caller has read the database and the constraints with ::clock_tree_built set, and set the clock
# wire estimate; clock_balance::run re-estimates after each change. Arrivals are rising-edge clock
# arrivals of clk at SS.
#
# The builder leaves delay buffers (delaybuf_*) in the tree of clk although flow/cts.tcl passes
# -delay_buffer_derate 0, and it balances levels, not the earliest and latest register of each
# subtree, so run 22's tree spread its 7,777 registers over 87.6 ps with the placement estimate
# (run 23, "Diagnosis"). The balance works in two steps:
#   1. Every delay buffer in the tree of clk, found by walking the tree from the port, is taken
#      out and its loads joined to its input net (the tree of ring_clk is not touched).
#   2. Delay is added at the input of tree nodes (buffers and clock gates) whose subtree arrives
#      early: top-down, each node is shifted by whole buffers of the delay cell, as far as its
#      latest register allows without passing the latest register of the tree, and only as far as
#      its earliest register needs to reach that latest less the goal. Registers hung directly on
#      a node beside its child nodes get a buffer chain of their own, placed at their centre. The
#      pass repeats, each from new arrivals, and the new cells are then legalized.
# Nodes with no register below them (the SRAM clock buffers) are never shifted.

namespace eval clock_balance {
  variable goal 35.0
  variable cell BUFx4f_ASAP7_75t_L
  variable passes 3
  variable remove 1
  variable prefix "clock balance"
  variable added 0
}

# Clock arrival in ps of one STA pin, or "" if it has none
proc clock_balance::arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    return ""
  }
  set corners [dict get $times clk]
  return [sta::time_sta_ui [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex $corners 1]}]]
}

# The clock input and output of a tree node, or {} for a sink
proc clock_balance::node_pins {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  if {[regexp {^(BUF|INV)} $name]} {
    return [list [$inst findITerm A] [$inst findITerm Y]]
  }
  return {}
}

# Walk the tree from a net: fill children (node -> child nodes), sinks (node -> register clock
# iterms), input (node -> its clock input iterm); the root node is ROOT
proc clock_balance::walk {node net} {
  variable children
  variable sinks
  variable input
  set children($node) {}
  set sinks($node) {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pins [node_pins $inst]
    if {[llength $pins]} {
      lassign $pins in out
      if {[$in getNet] ne $net} continue
      set child [$inst getName]
      set input($child) $iterm
      lappend children($node) $child
      set next [$out getNet]
      if {$next ne "NULL"} {
        walk $child $next
      } else {
        set children($child) {}
        set sinks($child) {}
      }
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sinks($node) $iterm
    }
  }
}

proc clock_balance::build_tree {} {
  variable children
  variable sinks
  variable input
  array unset children
  array unset sinks
  array unset input
  set block [ord::get_db_block]
  walk ROOT [[$block findBTerm clk] getNet]
}

# Latest and earliest register arrival below every node: late(node), early(node)
proc clock_balance::subtree_arrivals {node} {
  variable children
  variable sinks
  variable reg_arrival
  variable early
  variable late
  set low 1e9
  set high -1e9
  foreach iterm $sinks($node) {
    if {![dict exists $reg_arrival [$iterm getId]]} continue
    set t [dict get $reg_arrival [$iterm getId]]
    set low [expr {min($low, $t)}]
    set high [expr {max($high, $t)}]
  }
  foreach child $children($node) {
    subtree_arrivals $child
    set low [expr {min($low, $early($child))}]
    set high [expr {max($high, $late($child))}]
  }
  set early($node) $low
  set late($node) $high
}

# Register arrivals by group, SRAM clock pins and worst slack, after a new estimate
proc clock_balance::measure {label} {
  variable prefix
  variable reg_pins
  variable sram_pins
  variable reg_arrival
  variable all_high
  variable all_low
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set reg_arrival [dict create]
  set groups [dict create]
  dict for {id pin} $reg_pins {
    set t [arrival $pin]
    if {$t eq ""} continue
    dict set reg_arrival $id $t
    set name [get_full_name $pin]
    set group [expr {[string match *g_slot* $name] ? "slot" : ([string match u_merge* $name] ? "merger" : "other")}]
    dict lappend groups $group $t
    dict lappend groups all $t
  }
  foreach group {slot merger other all} {
    if {![dict exists $groups $group]} continue
    set values [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s: %-22s %-6s %5d registers %6.1f to %6.1f ps, spread %5.1f ps" $prefix \
      $label $group [llength $values] $low $high [expr {$high - $low}]]
  }
  if {![dict exists $groups all]} {
    error "$prefix: no register of clk has a clock arrival"
  }
  set srams {}
  foreach pin $sram_pins {
    set t [arrival $pin]
    if {$t ne ""} {
      lappend srams $t
    }
  }
  if {[llength $srams]} {
    puts [format "%s: %-22s SRAMs  %5d clock pins %6.1f to %6.1f ps" $prefix $label [llength $srams] \
      [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  }
  puts [format "%s: %-22s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps (SS)" $prefix $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set all_high [tcl::mathfunc::max {*}[dict get $groups all]]
  set all_low [tcl::mathfunc::min {*}[dict get $groups all]]
}

# A chain of count delay cells from a net, returning the chain's output net
proc clock_balance::chain {net count x y} {
  variable added
  variable cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  for {set i 0} {$i < $count} {incr i} {
    incr added
    set inst [odb::dbInst_create $block $master "clkbal_$added"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "clkbal_net_$added"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
  return $net
}

# Delay at the clock input of a node
proc clock_balance::insert_delay {node count} {
  variable input
  set sink_iterm $input($node)
  set parent [$sink_iterm getNet]
  set box [[$sink_iterm getInst] getBBox]
  $sink_iterm disconnect
  $sink_iterm connect [chain $parent $count [$box xMin] [$box yMin]]
}

# A chain from the net of a group of register clock pins to those pins, at their centre
proc clock_balance::insert_sink_delay {iterms count} {
  set net [[lindex $iterms 0] getNet]
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sx [$box xMin]
    incr sy [$box yMin]
    $iterm disconnect
  }
  set out [chain $net $count [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
  foreach iterm $iterms {
    $iterm connect $out
  }
}

# Top-down: shift = whole delay cells within the room and the need
proc clock_balance::balance {node shift step} {
  variable all_high
  variable goal
  variable early
  variable late
  variable children
  variable sinks
  variable reg_arrival
  variable nodes_shifted
  set room [expr {$all_high - ($late($node) + $shift)}]
  set need [expr {($all_high - $goal) - ($early($node) + $shift)}]
  if {$need <= 0} {
    return
  }
  if {$node ne "ROOT"} {
    set count [expr {min(int(floor($room / $step)), int(ceil($need / $step)))}]
    if {$count > 0} {
      insert_delay $node $count
      set shift [expr {$shift + $count * $step}]
      incr nodes_shifted
    }
  }
  if {[llength $children($node)] && [llength $sinks($node)]} {
    set target [expr {$all_high - $goal - $shift}]
    set group {}
    set high -1e9
    set low 1e9
    foreach iterm $sinks($node) {
      if {![dict exists $reg_arrival [$iterm getId]]} continue
      set t [dict get $reg_arrival [$iterm getId]]
      if {$t < $target} {
        lappend group $iterm
        set high [expr {max($high, $t)}]
        set low [expr {min($low, $t)}]
      }
    }
    if {[llength $group]} {
      set room [expr {$all_high - ($high + $shift)}]
      set count [expr {min(int(floor($room / $step)), int(ceil(($target - $low) / $step)))}]
      if {$count > 0} {
        insert_sink_delay $group $count
        incr nodes_shifted
      }
    }
  }
  foreach child $children($node) {
    balance $child $shift $step
  }
}

# Take out every delay buffer in the tree of clk and join its loads to its input net
proc clock_balance::remove_delay_buffers {} {
  variable prefix
  variable input
  set block [ord::get_db_block]
  set removed 0
  build_tree
  foreach node [array names input] {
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
  puts "$prefix: $removed delay buffers taken out"
  return $removed
}

proc clock_balance::run {} {
  variable prefix
  variable reg_pins
  variable sram_pins
  variable remove
  variable passes
  variable added
  variable nodes_shifted
  variable input
  variable cell
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "$prefix: no cell $cell"
  }
  set reg_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
    dict set reg_pins [[sta::sta_to_db_pin $pin] getId] $pin
  }
  set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]
  measure "as built"

  # Step 1: the builder's delay buffers out
  if {$remove} {
    remove_delay_buffers
    measure "delay buffers out"
  }

  # Step 2: delay at early subtrees. The step is the mean delay of the cells added in the pass
  # before, or 18 ps at first.
  set step 18.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    build_tree
    subtree_arrivals ROOT
    set nodes_shifted 0
    set before $added
    balance ROOT 0.0 $step
    puts [format "%s: pass %d, step %.1f ps, %d nodes shifted, %d cells added" $prefix $pass $step \
      $nodes_shifted [expr {$added - $before}]]
    if {$added == $before} {
      break
    }
    measure "pass $pass"
    set delays {}
    for {set i [expr {$before + 1}]} {$i <= $added} {incr i} {
      set a [arrival [get_pins clkbal_$i/A]]
      set y [arrival [get_pins clkbal_$i/Y]]
      if {$a ne "" && $y ne ""} {
        lappend delays [expr {$y - $a}]
      }
    }
    if {[llength $delays]} {
      set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
  detailed_placement
  check_placement
  measure "legalized"
}
