# Kit views of one corner

# Point the flow setup's SS reads at the same files of the corner named by FLOW_CORNER (slow, typical
# or fast). The SRAM has a typical view only, which every corner reads.
set corner $::env(FLOW_CORNER)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "setup: FLOW_CORNER must be one of [dict keys $corner_tags], not '$corner'"
}
rename read_liberty read_liberty_kit
proc read_liberty {file} {
  read_liberty_kit [string map [list _SS_ _[dict get $::corner_tags $::corner]_] $file]
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_kit read_liberty
