# Hold repair after global routing, at the fast corner

# Run 4's hold repair ran on placement estimates only, and sign-off then found 276 hold misses at
# FF (worst -75.1 ps) and 60 at SS. Its global-route estimate read -60.9 ps, 14 ps better than
# sign-off, hence the margin of 20 ps. One corner a session, as after the tree (flow/cts_repair.tcl).
source flow/setup_corner.tcl
source flow/route_common.tcl
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
file mkdir $build/reports
route_load $input
route_report before
global_route -start_incremental
repair_timing -hold -hold_margin 20 -max_buffer_percent 10 -verbose
route_update
route_report after
write_db $output
