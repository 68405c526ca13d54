# Banned cell swap

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set reports $build/reports
eco_load $input
set block [ord::get_db_block]

# Take the fill out, so that the wider cells find room beside their old places
remove_fillers

# Find each banned master's nearest allowed like cell: the same name but for the drive, the same
# flavour and the same pins, with the smallest drive above the banned one
proc drive_of {name} {
  if {![regexp {^(.*?)x(\d*)(?:p(\d+))?([A-Za-z]*)_(ASAP7_\w+)$} $name -> base whole fraction suffix flavour]} {
    return {}
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    set fraction 0
  }
  list $base $suffix $flavour "$whole.$fraction"
}

proc allowed {name} {
  if {$name in $::banned_cells} {
    return 0
  }
  foreach pattern $::flow_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc pin_names {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

proc like_cell {banned} {
  set key [drive_of [$banned getName]]
  if {$key eq ""} {
    return NULL
  }
  lassign $key base suffix flavour drive
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [drive_of [$master getName]]
      if {$other eq "" || [lrange $other 0 2] ne [list $base $suffix $flavour]} continue
      set other_drive [lindex $other 3]
      if {$other_drive <= $drive || ![allowed [$master getName]]} continue
      if {[pin_names $master] ne [pin_names $banned]} continue
      if {$best eq "NULL" || $other_drive < $best_drive} {
        set best $master
        set best_drive $other_drive
      }
    }
  }
  return $best
}

global_route -start_incremental
set before [eco_snapshot]

# Swap every banned instance
set swaps [dict create]
set replacement [dict create]
set clock_swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name ni $banned_cells} continue
  if {![dict exists $replacement $name]} {
    set like [like_cell $master]
    if {$like eq "NULL"} {
      error "eco: no allowed like cell for the banned $name of [$inst getName]"
    }
    dict set replacement $name $like
  }
  set like [dict get $replacement $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_swaps
      break
    }
  }
  if {![$inst swapMaster $like]} {
    error "eco: could not swap [$inst getName] from $name to [$like getName]"
  }
  dict incr swaps "$name [$like getName]"
}
set swapped 0
dict for {pair count} $swaps {
  puts [format "eco: swapped %-24s -> %-24s %6d" {*}$pair $count]
  incr swapped $count
}
puts "eco: swapped $swapped banned cells, $clock_swaps of them on clock nets"

# Legalize the swapped cells; every other cell stays where it is
lassign [eco_changes $before] changed nets
eco_place $changed

# Unroute the nets of the swapped cells, whose pins changed, and time the rest extracted
eco_unroute $nets
eco_extract $build/1_swap.spef
eco_report "after the swap, changed nets estimated" $reports/1_swap_slow.rpt

# Repair slew and capacitance with the new capacitance, with ECO_SLEW_MARGIN percent in hand for
# the difference between the changed nets' estimate and their routes
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
lassign [eco_changes $before] changed
eco_place $changed
eco_report "after repair_design, changed nets estimated" $reports/1_design_slow.rpt

# Count the cells that stand elsewhere than in the frozen database
lassign [eco_changes $before] changed nets removed
set moved 0
foreach name $changed {
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$block findInst $name] getLocation]} {
    incr moved
  }
}
puts "eco: [llength $changed] cells swapped, added, resized or moved, $moved of them moved,\
  $removed removed, [llength $nets] nets touched"

# Reroute the changed nets in the last session; the global route takes them now
eco_update_guides $reports/1_swap_congestion.rpt
eco_unroute $nets
write_db $output
