# ------------------------------------------------------------------
# global_route_first_top.tcl
# First global route of the top on M2 to M7, before repair
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 5_3_shift_hold
source flow/global_route_common.tcl

# ==================================================================
# Global route
# ==================================================================

# Long wires of the band lost up to 330 ps on a single net in run K6's
# first route, so the router takes the resistance of each layer into
# account and gives the worst tenth of the nets by slack the first pick.
# The route's segments are kept with the database, so that the repair
# stage starts from this route without routing again (35 minutes in
# run K25).
file delete $report_dir/6_0_congestion.rpt
global_route {*}[route_options 30 $report_dir/6_0_congestion.rpt] -verbose
check_congestion $report_dir/6_0_congestion.rpt $congested_limit
write_global_route_segments $build_dir/6_0_global_route.segments
estimate_parasitics -global_routing
report_stage 6_0_global_route
save_checkpoint 6_0_global_route
