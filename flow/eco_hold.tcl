# Hold repair of the ECO, at the fast corner

source flow/eco_kit.tcl
source flow/eco_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set reports $build/reports
eco_load $input
set block [ord::get_db_block]

eco_extract $build/2_hold_input.spef
eco_report "after the swap, routed nets extracted" $reports/2_hold_before.rpt

global_route -start_incremental
set before [eco_snapshot]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose
lassign [eco_changes $before] changed
eco_place $changed
eco_report "after hold repair, changed nets estimated" $reports/2_hold_after.rpt

lassign [eco_changes $before] changed nets removed
puts "eco: [llength $changed] cells added, resized or moved, $removed removed, [llength $nets] nets touched"
eco_update_guides $reports/2_hold_congestion.rpt
eco_unroute $nets
write_db $output
