# Electrical repair

source flow/setup.tcl
read_db $build/3_1_global_place.odb
read_constraints
estimate_parasitics -placement

# Buffer the ports, then mend slew, capacitance, fanout and long wires
buffer_ports -inputs -outputs
repair_design

# Repair setup on the placement estimate, before the tree and legalization take their share
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
report_worst_slack -max
report_tns
report_design_area

write_db $build/3_2_resize.odb
