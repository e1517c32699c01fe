# ------------------------------------------------------------------
# global_route.tcl
# Lane global route on M2 to M6
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 5_2_repair

# ==================================================================
# Layers
# ==================================================================

# Clock wires were estimated on M5, so the tree keeps to M4 and above.
# The global route keeps 20% of each layer for the detailed route. With
# 25%, the second repair round of run L11 stopped on congestion (GRT-0232)
# at the north edge, where the hold pads of the ports stand.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.20

# ==================================================================
# Global route
# ==================================================================

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/6_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_stage 6_1_global_route_before_repair

# ==================================================================
# Repair on routed wires
# ==================================================================

# Routed wires cost the Farrow and histogram paths about 35 ps over the
# placement estimate, so setup is repaired again on them. The moves
# reroute their own nets, and a second round takes up what that costs.
# SLVT stays open to repair.
use_flavours {L SL}

# Hold keeps 10 ps, since extraction took 3 ps of the 5 ps margin of
# run L8 and flat timing adds the top's skew at the lane's ports
set setup_margin 10
set hold_margin  10

foreach round {1 2} {
  if {$round > 1 && [sta::worst_slack_cmd max] >= 0} break
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_round_$round.rpt
  estimate_parasitics -global_routing
  puts [format "Setup after round %d: %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
write_guides $build_dir/6_1_global_route.guide

estimate_parasitics -global_routing
check_supplies
report_stage 6_1_global_route
save_checkpoint 6_1_global_route
