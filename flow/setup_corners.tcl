# Kit views at the slow and fast corners

# Point the flow setup's Liberty reads at the slow corner, since a two-corner session refuses reads
# without one, then add the fast views for hold
define_corners slow fast
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner -corner slow $file
}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
foreach vt {LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
  read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib
