# ------------------------------------------------------------------
# global_route_top.tcl
# Repair of the top on its global route, and the route again
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 6_0_global_route
source flow/global_route_common.tcl
read_global_route_segments $build_dir/6_0_global_route.segments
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

# The rerouted nets of a round can come out longer than their
# estimate, so a second round could take up what the first left. Each
# round ends with a full route again of 30 congestion rounds, which
# took 35 minutes on the outline at the targets (run K25), so the
# stage runs one round and leaves the rest to the detailed route's
# repair stage.
set repair_rounds 1
for {set round 1} {$round <= $repair_rounds} {incr round} {
  if {$round > 1 && [sta::worst_slack_cmd max] >= 0} break
  global_route -start_incremental {*}[route_options 3 $report_dir/6_1_congestion_incremental_$round.rpt]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental {*}[route_options 3 $report_dir/6_1_congestion_round_$round.rpt]
  estimate_parasitics -global_routing
  puts [format "Setup after round %d, incremental route: %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  # The incremental route's congestion passes rip up nets that repair
  # never touched and route them again without regard to resistance. In
  # run K13 a solver sum's buffered net to its eight result copies went
  # from 147 um on M6 to 230 um on M2 and M3, and its loads from +6 ps
  # to -132 ps. So every net is routed again from scratch, with the
  # worst tenth by the new slack first (run K16: -45.1 ps against
  # -115.0 ps on the same placement).
  file delete $report_dir/6_1_congestion_full_$round.rpt
  global_route {*}[route_options 30 $report_dir/6_1_congestion_full_$round.rpt]
  check_congestion $report_dir/6_1_congestion_full_$round.rpt $congested_limit
  estimate_parasitics -global_routing
  puts [format "Setup after round %d: %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
write_guides $build_dir/6_1_global_route.guide

estimate_parasitics -global_routing
check_supplies
report_stage 6_1_global_route
save_checkpoint 6_1_global_route
