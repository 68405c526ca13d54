# Setup repair of the ECO, at the slow corner

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set reports $build/reports
eco_load $input
set block [ord::get_db_block]

eco_extract $build/3_repair_input.spef
eco_report "after hold repair, routed nets extracted" $reports/3_repair_before.rpt

global_route -start_incremental
set before [eco_snapshot]

# Repair hold once more at SS, then setup. The setup repair is bounded by endpoints and passes as
# in the frozen flow (ECO_SETUP_PERCENT of the failing endpoints, ECO_SETUP_PASSES passes each),
# because it has no overall bound. Buffers are not removed, so that the hold buffers stay.
repair_timing -hold -hold_margin 0 -max_buffer_percent 2 -verbose
repair_timing -setup -skip_buffer_removal -repair_tns $::env(ECO_SETUP_PERCENT) \
  -max_passes $::env(ECO_SETUP_PASSES) -skip_last_gasp -verbose

# Setup repair has no slew check of its own, so slew and capacitance come last
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
lassign [eco_changes $before] changed
eco_place $changed
eco_report "after setup repair, changed nets estimated" $reports/3_repair_after.rpt

lassign [eco_changes $before] changed nets removed
puts "eco: [llength $changed] cells added, resized or moved, $removed removed, [llength $nets] nets touched"
eco_update_guides $reports/3_repair_congestion.rpt
eco_unroute $nets
puts "eco: [eco_open_nets] nets without wires for the router"
write_db $output
