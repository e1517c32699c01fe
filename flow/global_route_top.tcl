# ------------------------------------------------------------------
# global_route_top.tcl
# Repair of the top on its global route, and its changed nets routed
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
proc connections {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [list [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set result [$inst getName] $pins
  }
  return $result
}

set before [connections]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# ==================================================================
# Route of the changed nets
# ==================================================================

# Only the nets that repair and legalisation changed are routed again,
# on the legal placement, and every other net keeps the first route.
# A full route from scratch after repair drew other nets long instead:
# -138.3 ps after the first repair round (run K26) and -270.3 ps after a
# second (run K28), against +2.1 ps with this route (run K30). The
# router learns of a change through its callbacks, so every cell whose
# master or connections repair changed is moved once and put back.
# The router's report of this route covers only the rerouted nets, so
# the congestion check stays with the first route (stage 6_0).
global_route -start_incremental {*}[route_options 30 $report_dir/6_1_congestion.rpt]
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [connections] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst isFixed]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  $inst setLocation $x $y
  incr touched
}
puts "changed nets: $touched cells with a new master or new connections"

global_route -end_incremental -verbose {*}[route_options 30 $report_dir/6_1_congestion.rpt]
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
