# Kit views and constraints

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set mode_sdc {constraints/mpf_func.sdc constraints/mpf_crossings.sdc}

# Technology and cell views, LVT first
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

# Slow corner Liberty, without the kit's known warning on output timing groups
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Constraints, parasitics estimate and cell choice for a loaded design
proc read_constraints {} {
  foreach sdc $::mode_sdc {
    read_sdc $sdc
  }
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7

  # Estimate signal wires at 40.1 ohm and 0.197 fF per um, in place of the platform's 32.3 ohm and
  # 0.173 fF. On run 6's global route the signal nets carried 24% more resistance and 14% more
  # capacitance than the placement estimate gave them, most of the resistance in pin-access vias.
  set_wire_rc -signal -resistance 4.01e-02 -capacitance 1.971e-01

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out.
  set_layer_rc -layer M8 -resistance 8.4e-03
  set_layer_rc -layer M9 -resistance 8.9e-03

  # Keep the tiny drives out, as synthesis did; DFFHQx4 has no scan twin.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
}
