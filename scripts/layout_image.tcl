# Layout picture of the final database

# Run as: openroad -exit -no_init scripts/layout_image.tcl, with LAYOUT_DB naming the database
# (default BUILD/final.odb) and LAYOUT_PNG the picture (default runs/mpf_layout.png).
source flow/setup.tcl
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build/final.odb"}]
set picture [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "runs/mpf_layout.png"}]
read_db $database

# Show the SRAMs, the cells and the two top signal layers, M6 (horizontal) and M7, over which the
# bank buses cross the SRAM columns. The supply straps, fill, vias and lower layers are hidden, since
# at this size they cover everything.
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell" "Layers/M1" "Layers/M2" "Layers/M3"
    "Layers/M4" "Layers/M5" "Layers/M8" "Layers/M9" "Layers/V1" "Layers/V2" "Layers/V3" "Layers/V4" "Layers/V5"
    "Layers/V6" "Layers/V7" "Layers/V8"} {
  lappend hidden -display_option [list $control false]
}

# Save a small picture
save_image -width 600 {*}$hidden $picture
puts "layout image: $picture ([file size $picture] bytes)"
if {[file size $picture] > 200000} {
  error "layout image: $picture is over 200 KB"
}
