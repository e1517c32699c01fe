# ------------------------------------------------------------------
# detail_route_top.tcl
# Fill cells and detailed route of the top
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl

# The top's detailed route runs for hours and its result depends on
# the thread count, so the count is fixed here, not by the caller.
set_thread_count 12

open_tree_checkpoint 6_1_global_route
read_guides $build_dir/6_1_global_route.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ==================================================================
# Trunk spacing
# ==================================================================

# The clock trunk and the H-tree run for up to 117 um along one M6
# row over the band, where a neighbour's coupling adds to the
# insertion delay (review R6-1). The global route cannot carry a
# spaced rule over the band (runs K13b, K19, K24), but the flow draws
# these nets' guides itself, so the detailed route keeps a neighbour
# at 96 nm, three times the minimum spacing, on M6 and M7. With the
# rule the detailed route also converged faster (run K48: 18 markers
# after 39 iterations against 30 for run K47 without it).
create_ndr -name trunk_spacing -spacing {M6 0.096 M7 0.096} -width {M6 0.032 M7 0.032}
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_(trunk_[0-9]+|h[0-9].*)_net$} [$net getName]]} {
    assign_ndr -ndr trunk_spacing -net [$net getName]
    incr ruled
  }
}
if {$ruled != 12} {
  error "trunk spacing rule on $ruled nets, expected the 12 trunk and H-tree nets"
}
puts "trunk spacing rule on $ruled nets"

# ==================================================================
# Fill
# ==================================================================

# As in the lane's stage: fill goes in ahead of the router, each gap
# takes the implant of its neighbours, and every flavour is offered.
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

# The router writes its marker report every fifth iteration too, so
# that a route stopped before its end still shows where its markers lie.
detailed_route \
  -output_drc           $report_dir/6_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      64 \
  -verbose              1

check_supplies
save_checkpoint 6_2_detail_route
