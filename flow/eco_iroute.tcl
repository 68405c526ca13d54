# Incremental detailed route of the last ECO round on a routed database
#
# The router routes the nets that the round left without wires (the nets of changed cells) and
# the nets named in the previous route's violation report (ECO_DRC_INPUT), whose wires are taken
# off first; every other wire stays. The round changes few cells, each legalized with its
# neighbours held, so that the pins of untouched cells keep their access.

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set reports $build/reports
eco_load $input
set block [ord::get_db_block]

# Nets of the previous route's violations, from lines such as
#   srcs: net:u_engine.u_xbar/net18500 net:VDD
proc violation_nets {report} {
  set names [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach token [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[regsub {^net:} $token {} name]} {
        dict set names $name 1
      }
    }
  }
  close $handle
  dict keys $names
}

# Marker boxes of a violation report, in um, from lines such as
#   bbox = (221.5570, 122.0010) - (221.8430, 122.0480) on Layer M6
proc violation_boxes {report} {
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {bbox} $line]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      close $handle
      error "eco: unparsed marker line '$line' in $report"
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  close $handle
  return $boxes
}

# Signal nets of the cells within a margin of the marker boxes
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign [lmap value $marker {expr {round($value * $units)}}] x1 y1 x2 y2
      set reach [expr {round($margin * $units)}]
      if {[$box xMax] < $x1 - $reach || [$box xMin] > $x2 + $reach ||
          [$box yMax] < $y1 - $reach || [$box yMin] > $y2 + $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set nets [$net getName] 1
        }
      }
      break
    }
  }
  dict keys $nets
}

set drc_input $::env(ECO_DRC_INPUT)
if {![file exists $drc_input]} {
  error "eco: the previous route's violation report $drc_input is missing"
}
set marked {}
foreach name [violation_nets $drc_input] {
  # The report escapes brackets as the database names them; try the plain name as well
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name of $drc_input is not in $input"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend marked [$net getName]
}
puts "eco: [llength $marked] signal nets named in $drc_input: $marked"
eco_unroute $marked
set open [eco_open_nets]
puts "eco: $open nets without wires for the router"

# With nothing to route, the router is not started; its report is then empty
set drc_report $reports/5_route_drc.rpt
file delete $drc_report
#
# The router can stop with DRT-1231, a pin without an access point, on a net that no stage touched
# (run 19: g_context[6].g_slot[3].stored_addr[24]'s D pin, on the frozen and the kit-update
# database alike). The stop's pin is read from the router's messages, its net loses its wires too,
# and the router starts again; so it does when violations are left, with their nets unrouted. At
# most ECO_ROUTE_ATTEMPTS attempts are made.
proc pin_net {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name of pin $pin is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $pin has no net"
  }
  [$iterm getNet] getName
}

if {$open} {
  set_thread_count $::env(ECO_ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
        -save_guide_updates \
        -verbose 1
    } message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      # Violations left: their nets lose their wires and the router starts again, within the same
      # bound of attempts (run 19: 4 shorts between kept nets of g_rank[1] stayed through the last
      # seven iterations of the second attempt)
      set left [violation_nets $drc_report]
      set signal_nets {}
      foreach name $left {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend signal_nets [$net getName]
        }
      }
      if {![llength $signal_nets] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} break
      # The nets of the cells around each marker lose their wires too, so that the router has room
      # (run 19: the same 4 shorts among dense hold buffers came back after their 7 nets alone were
      # rerouted twice)
      set near [nets_near [violation_boxes $drc_report] $::env(ECO_RIPUP_MARGIN)]
      set signal_nets [lsort -unique [concat $signal_nets $near]]
      puts "eco: attempt $attempt left violations; [llength $signal_nets] signal nets on and around\
        them lose their wires and the router starts again"
      eco_unroute $signal_nets
      continue
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $messages -> pin]} {
      error "eco: the router stopped: $message"
    }
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "eco: the router stopped with DRT-1231 on $pin in attempt $attempt of $::env(ECO_ROUTE_ATTEMPTS)"
    }
    set net [pin_net $pin]
    puts "eco: attempt $attempt stopped with DRT-1231 on $pin; net $net loses its wires and the router starts again"
    eco_unroute [list $net]
  }
  set_thread_count $::env(ECO_THREADS)
} else {
  close [open $drc_report w]
}

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
}
puts "eco: $violations routing violations, [eco_open_nets] nets left without wires"
write_db $output

eco_extract $build/5_route.spef
eco_report "after the incremental route, extracted" $reports/5_route_slow.rpt
