# Clock tree balance trial on a database after the tree stage
#
# Usage: CLOCK_DB=build/flow/mpf/4_2_cts.odb [TRIAL_OUTPUT=trial.odb] [TRIAL_SKEW=35] \
#          [TRIAL_CELL=BUFx4f_ASAP7_75t_L] [TRIAL_PASSES=3] [TRIAL_REMOVE=1] \
#          openroad -exit -no_init scripts/clock_balance_trial.tcl
#
# A trial on a database after the tree stage: it runs the balance of flow/clock_balance.tcl with
# settings of its own, with the placement estimate of the tree stage (clock wires on M5) after each
# step. Run 23 ran this script's first versions (commits 4069986 and 88b0a6b), which held the
# balance themselves; flow/cts.tcl runs the same balance since run 24, so a trial on a run 24 tree
# balances it a second time.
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

source flow/clock_balance.tcl
set clock_balance::goal $skew_goal
set clock_balance::cell $cell
set clock_balance::passes $passes
set clock_balance::remove $remove
set clock_balance::prefix "clock trial"
clock_balance::run

# The tree path of the ten earliest and ten latest registers, with each node's subtree arrivals
clock_balance::build_tree
clock_balance::subtree_arrivals ROOT
proc path_to {target node trail} {
  foreach iterm $clock_balance::sinks($node) {
    if {[$iterm getId] == $target} {
      return [concat $trail [list $node]]
    }
  }
  foreach child $clock_balance::children($node) {
    set found [path_to $target $child [concat $trail [list $node]]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}
set order [lsort -real -stride 2 -index 1 [dict get [dict create {*}$clock_balance::reg_arrival]]]
foreach {label ids} [list earliest [lrange $order 0 9] latest [lrange $order end-9 end]] {
  foreach {id t} $ids {
    set path [path_to $id ROOT {}]
    set text {}
    foreach node [lrange $path 1 end] {
      lappend text [format "%s(%.0f-%.0f)" $node $clock_balance::early($node) $clock_balance::late($node)]
    }
    puts [format "clock trial: %s %.1f ps %s: %s" $label $t [get_full_name [dict get $clock_balance::reg_pins $id]] [join $text " > "]]
  }
}
report_clock_skew -setup

if {[info exists ::env(TRIAL_OUTPUT)]} {
  write_db $::env(TRIAL_OUTPUT)
}
