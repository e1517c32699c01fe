# ------------------------------------------------------------------
# global_route_top.tcl
# Repair of the top on its global route, and the route again
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 6_0_global_route
source flow/global_route_common.tcl
source flow/trunk_route.tcl
straighten_trunk_segments $build_dir/6_0_global_route.segments $build_dir/6_1_straight.segments
read_global_route_segments $build_dir/6_1_straight.segments
estimate_parasitics -global_routing
report_stage 6_1_global_route_before_repair

# ==================================================================
# Repair on routed wires
# ==================================================================

# Nets that the placement estimate read short came out long once
# routed: in run K4 one buffer drove hist_addr to five lanes through
# 118 fF and 0.8 ns of wire. Slew, capacitance and setup are repaired
# on the routed wires, and hold with the flow's margin. The extracted
# slews of run K7 stood up to a third above this estimate on 412 pins
# where the estimate had 14 over, so slew and capacitance keep a margin.
# Hold keeps 10 ps: with 25 ps, 9,204 endpoints read a miss, nearly
# every register (run K13's placement).
use_flavours {L SL}

set setup_margin 5
set hold_margin  10
set slew_margin  25
set cap_margin   10

# Repair works on the first route's estimate and routes nothing in
# between. With the incremental global route running under it, every
# repaired net was routed again at once, and the maze route of a buffered
# lane_xi net over a lane stopped on GRT-0183 (heap underflow) before any
# buffer had been legalised (run K26). Without it, repair_design took
# 5 minutes on the same estimate. The nets that repair changes have no
# route of their own until the full route below.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

# Every net is then routed again from scratch, with the worst tenth by
# the new slack first. An incremental route of the changed nets left
# nets that repair never touched on M2 and M3 in run K13, and a full
# route again gave -45.1 ps against -115.0 ps on the same placement
# (run K16).
file delete $report_dir/6_1_congestion.rpt
global_route {*}[route_options 30 $report_dir/6_1_congestion.rpt]
check_congestion $report_dir/6_1_congestion.rpt $congested_limit
write_global_route_segments $build_dir/6_1_routed.segments
straighten_trunk_segments $build_dir/6_1_routed.segments $build_dir/6_1_global_route.segments
read_global_route_segments $build_dir/6_1_global_route.segments
write_guides $build_dir/6_1_routed.guide
straighten_trunk_guides $build_dir/6_1_routed.guide $build_dir/6_1_global_route.guide

estimate_parasitics -global_routing
check_supplies
report_stage 6_1_global_route
save_checkpoint 6_1_global_route
