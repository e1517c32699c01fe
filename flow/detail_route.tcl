# ------------------------------------------------------------------
# detail_route.tcl
# Fill cells and detailed route of the lane
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 6_1_global_route
read_guides $build_dir/6_1_global_route.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ==================================================================
# Fill
# ==================================================================

# Fill goes in ahead of the router, so that no wire is drawn against
# a filler or decap that arrives later. Each gap takes the implant of
# its neighbours, and the taps are RVT, so every flavour is offered.
set fill_cells {}
foreach tag $flavour_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==================================================================
# Detailed route
# ==================================================================

detailed_route \
  -output_drc      $report_dir/6_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1

check_supplies
save_checkpoint 6_2_detail_route
