# Clock buffers to the centre of their loads
#
# Sourced by flow/cts.tcl, before the tree of clk is balanced, and by flow/route_fix.tcl. Each
# clock net whose driver is a tree buffer (clkbuf_*) that drives a sink (a register, a clock gate
# or an SRAM) and stands more than 12 um from the centre of its loads' pins has the buffer's output
# pin put on that centre; where the straight way from the
# buffer to the centre crosses an SRAM and neither the centre nor the point in the buffer's own row
# lies on one, the buffer stays in its own row. A buffer that moves changes the centre of its
# parent's loads, so the pass repeats until no buffer moves by more than 1 um (at most 10 passes).
# The caller legalizes.
#
# Run 4's sign-off failed the clock slew limit (209.7 ps at TT against 60 ps, 339 pins): the
# buffers of the gated context-slot and merger-entry branches had been legalized beside the SRAM
# columns, 25 to 35 um from their flops; flow/route_fix.tcl has made these moves after global
# routing since then, in one pass. Made there alone, they undid run 24's balanced tree: the
# placement estimate's spread of the registers of clk went from 43.3 ps on the globally routed
# database to 81.2 ps after the moves, since buffers inside the tree moved as well as leaf
# buffers. Made in the tree stage in one pass before the delay buffers came out, they still left
# 16 buffers for route_fix, the root among them (47 um), and the spread went from 52.9 to 97.1 ps
# (run 24's trial of commit 23d1c06). Made to convergence after the delay buffers came out, they
# put the latest register 31 ps later (395.7 ps with the balance's estimate), since the upper
# levels left the places that the builder had chosen for them. Run 4's misses were all at leaf
# buffers, so the upper levels now stay where the builder put them.

namespace eval clock_moves {}

proc clock_moves::on_sram {x y} {
  variable sram_boxes
  foreach box $sram_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc clock_moves::crosses_sram {x0 y0 x1 y1} {
  for {set step 0} {$step <= 200} {incr step} {
    if {[on_sram [expr {$x0 + ($x1 - $x0) * $step / 200.0}] [expr {$y0 + ($y1 - $y0) * $step / 200.0}]]} {
      return 1
    }
  }
  return 0
}

# One pass; returns the number of buffers moved by more than 1 um and the number kept in their own
# row
proc clock_moves::pass {} {
  variable sram_boxes
  set block [ord::get_db_block]
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_boxes [$inst getBBox]
    }
  }
  set moved 0
  set same_row 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
      # Pin places, so that an SRAM's buffer is judged against the SRAM's clock pin and not the
      # middle of the macro
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "clock moves: no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_x $x
        set driver_y $y
      } else {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0 || $sinks == 0 || ![string match "clkbuf_*" [$driver getName]]} continue
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / 1000.0}]
    if {$distance > 12.0} {
      # Cross an SRAM in the buffer's own row. Moved onto the centre of their loads, the sixteen
      # tree-slot buffers beside bank 9 landed together near y = 120 um in the channel beyond it, and
      # their input nets crossed the SRAM on M6 in the two gcell rows that the read buses of banks 9
      # and 11 already filled (run 6: 53 router violations there).
      if {![on_sram $centre_x $centre_y] && ![on_sram $centre_x $driver_y] &&
          [crosses_sram $driver_x $driver_y $centre_x $centre_y]} {
        set centre_y $driver_y
        incr same_row
      }
      # Put the buffer's output pin on the centre
      lassign [$driver getLocation] origin_x origin_y
      set new_x [expr {int($centre_x - ($driver_x - $origin_x))}]
      set new_y [expr {int($centre_y - ($driver_y - $origin_y))}]
      if {abs($new_x - $origin_x) + abs($new_y - $origin_y) > 1000} {
        $driver setLocation $new_x $new_y
        incr moved
      }
    }
  }
  return [list $moved $same_row]
}

# Passes until no buffer moves; returns the buffers moved in the first pass, those kept in their
# own row in the first pass, and the number of passes
proc clock_moves::run {} {
  lassign [pass] moved same_row
  set passes 1
  set last $moved
  while {$last > 0 && $passes < 10} {
    lassign [pass] last
    incr passes
  }
  if {$last > 0} {
    puts "clock moves: $last buffers still moved in pass $passes"
  }
  return [list $moved $same_row $passes]
}
