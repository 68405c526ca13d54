# Updated kit views of one corner

# The ECO sessions read the kit that make kit writes, in place of the installed one, at the corner
# named by FLOW_CORNER (slow, typical or fast). The SRAM has a typical view only.
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT)
set build $::env(ECO_BUILD)
set mode_sdc {constraints/mpf_func.sdc constraints/mpf_crossings.sdc}

set corner $::env(FLOW_CORNER)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "eco: FLOW_CORNER must be one of [dict keys $corner_tags], not '$corner'"
}
set tag [dict get $corner_tags $corner]

# Technology and cell views, LVT first
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/lef/fakeram_256x128.lef]

# Liberty of the corner
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

# Banned cells of the update
set banned_cells {}
set handle [open $kit/banned_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 2} {
    lappend banned_cells [lindex $line 0]
  }
}
close $handle
if {![llength $banned_cells]} {
  error "eco: $kit/banned_cells.txt lists no cell"
}

# Cells that the frozen flow keeps out: the tiny drives, as synthesis did, and DFFHQx4
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Constraints, layer RC and cell choice, as the frozen flow sets them but from the updated kit
proc read_constraints {} {
  foreach sdc $::mode_sdc {
    read_sdc $sdc
  }
  source $::kit/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7

  # Estimate the signal wires of changed nets as the frozen flow does (40.1 ohm and 0.197 fF per um,
  # from run 6's global route), with the capacitance scaled by ECO_SIGNAL_CAP_SCALE: 1.12 for the
  # updated kit, whose M1 to M4 capacitance rises by 12% (an upper bound, since part of each wire
  # runs above M4). With the platform's 32.3 ohm and 0.173 fF, run 13's setup repair read +8.8 ps
  # on the changed nets, and the extracted result after the reroute was -51.5 ps.
  set_wire_rc -signal -resistance 4.01e-02 -capacitance [expr {1.971e-01 * $::env(ECO_SIGNAL_CAP_SCALE)}]
  # Clock wires of changed clock nets as the frozen flow's tree stages estimate them (M5), in place of
  # the platform's 51 ohm per um
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-03
  set_layer_rc -layer M9 -resistance 8.9e-03

  # The Liberty already marks the banned cells dont_use; they are named here as well so that
  # repair leaves them out even where a tool reads only its own list.
  set_dont_use [get_lib_cells [lmap pattern $::flow_dont_use {string cat */ $pattern}]]
  set_dont_use [get_lib_cells [lmap cell $::banned_cells {string cat */ $cell}]]
}
