# ------------------------------------------------------------------
# global_route_top.tcl
# Top global route on M2 to M7
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 5_2_repair

# ==================================================================
# Layers
# ==================================================================

# Clock wires were estimated on M5, so the tree keeps to M4 and above
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ==================================================================
# Global route
# ==================================================================

# The top is not repaired on routed wires here. Its trunk runs on M6
# and M7 at double width, which the estimate from routing guides reads
# about 300 ps faster than the estimate from placement, so the repair
# waits for the extracted layout (stage 6_3_eco).
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/6_1_congestion.rpt \
  -verbose
write_guides $build_dir/6_1_global_route.guide

estimate_parasitics -global_routing
check_supplies
report_stage 6_1_global_route
save_checkpoint 6_1_global_route
