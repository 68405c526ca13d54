# Final database and views

source flow/setup.tcl
read_db $build/5_4_port.odb
read_constraints

# Fill every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# Join the supply pins of every cell, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the database, DEF and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Stream the GDS with KLayout. Its technology file is written beside the DEF, because KLayout
# finds the LEFs relative to the DEF's folder and drops the vias without an error when they are
# missing. The SRAMs have no GDS and stay black boxes, which the stream script allows only for the
# cells that GDS_ALLOW_EMPTY names.
set flow_home [file dirname [file dirname $platform]]
set technology $build/klayout.lyt
exec python3 $flow_home/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $technology \
  --lef-files $tech_lef {*}$cell_lefs \
  --reference-dir $build
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) fakeram_256x128
exec klayout -zz \
  -rd design_name=mpf \
  -rd in_def=$build/final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: streamed $build/final.gds ([file size $build/final.gds] bytes)"
