# ------------------------------------------------------------------
# global_route_top.tcl
# Repair of the top on its global route, and every net routed again
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 6_0_global_route
source flow/global_route_common.tcl
source flow/trunk_route.tcl

# The estimate takes the layer values fitted to an extraction of the
# top. The kit's values read the first route at -239.2 ps and the
# fitted ones at -353.6 ps (run K33), and repair closes only what its
# estimate shows.
source flow/top_layer_rc.tcl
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
# slews of run K7 stood up to a third above the kit's estimate on 412
# pins where it had 14 over. The fitted layer values take most of that
# gap away, and a slew margin of 25% then added 475 buffers for no gain
# against 10% (runs K33 and K36), so slew and capacitance keep 10%.
# Hold keeps 10 ps: with 25 ps, 9,204 endpoints read a miss, nearly
# every register (run K13's placement).
use_flavours {L SL}

set setup_margin 5
set hold_margin  10
set slew_margin  10
set cap_margin   10

# Repair works on the first route's estimate and routes nothing in
# between. With the incremental global route running under it, the maze
# route of a buffered lane_xi net over a lane stopped on GRT-0183 (heap
# underflow) before any buffer had been legalised (run K26).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# ==================================================================
# Route of every net on the legal placement
# ==================================================================

# Every net is routed again from scratch on the legal placement. With
# the two-beat read bus the band has room, and a full route after repair
# leaves no congested cell and -22.8 ps on the fitted estimate, which the
# repair after routing takes up (run K47). Its detailed route converged
# as fast as that of the old outline (3,166 markers after six
# iterations), where the route of only the changed nets had 14,829 at
# the same point (run K46) and had converged as slowly before (run K35).
detailed_placement
check_placement -verbose
global_connect
file delete $report_dir/6_1_congestion.rpt
global_route {*}[route_options 30 $report_dir/6_1_congestion.rpt]
check_congestion $report_dir/6_1_congestion.rpt $congested_limit
global_connect
write_global_route_segments $build_dir/6_1_routed.segments
straighten_trunk_segments $build_dir/6_1_routed.segments $build_dir/6_1_global_route.segments
read_global_route_segments $build_dir/6_1_global_route.segments
write_guides $build_dir/6_1_routed.guide
straighten_trunk_guides $build_dir/6_1_routed.guide $build_dir/6_1_global_route.guide

estimate_parasitics -global_routing
check_supplies
report_stage 6_1_global_route
save_checkpoint 6_1_global_route
