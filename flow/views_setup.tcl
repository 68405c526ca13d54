# Kit of the hand-off views

# The frozen block's views read the installed kit; with VIEWS_KIT=updated, the views of the ECO read the
# updated kit that make kit writes, and land in the ECO's build folder. FLOW_CORNER picks the Liberty
# corner (the layout and shift sessions read the slow one).
if {[info exists ::env(VIEWS_KIT)] && $::env(VIEWS_KIT) eq "updated"} {
  source flow/eco_kit.tcl
  set rc_setup $kit/setRC.tcl
  set rcx_rules $kit/rcx_patterns.rules
} else {
  if {[info exists ::env(FLOW_CORNER)]} {
    source flow/setup_corner.tcl
  } else {
    source flow/setup.tcl
  }
  set rc_setup $platform/setRC.tcl
  set rcx_rules $platform/rcx_patterns.rules
}
