# ------------------------------------------------------------------
# global_route_top.tcl
# Top global route on M2 to M7, with repair on routed wires
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 5_3_shift_hold

# ==================================================================
# Layers
# ==================================================================

# The trunk, the H-tree and the upper levels of the leaf trees keep to
# M6 and M7, at the plain width and spacing. On M4 and
# M5, where the router left them in run K4, its stages took 50 to
# 86 ps each. Nets into register clock pins route like signals.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7

# Each layer keeps 10% of its tracks in reserve for the detailed route.
# On the outline at the targets, 25% left 43,872 overflows after two
# rounds and 15% left 14,574 (runs K19 and K21). With the lanes' M6 open
# and the read-bus chain, 15% left 4,129 and 10% left 1,409, and the
# last of it, over the macros of lanes 2 and 3 where M6 is the only
# horizontal layer, fell from 794 to 164 between rounds 5 and 15 at 10%.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10

# ==================================================================
# Global route
# ==================================================================

# The congestion rounds end with a few cells over the macros of lanes 2
# and 3 still full, where M6 is the only horizontal layer and the read
# data and the read-bus chain leave the macros' far ends: 99 cells after
# 20 rounds, falling by a few a round (run K25). The detailed route
# clears those, so the route goes on, unless more cells stay full than a
# healthy placement leaves. GRT writes its report only when cells
# overflow.
set congested_limit 300

proc check_congestion {report limit} {
  if {![file exists $report]} {
    puts "global route: no congested cells"
    return
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "global route: $count congested cells in [file tail $report]"
  if {$count > $limit} {
    error "global route left $count congested cells, over $limit"
  }
}

# Long wires of the band lost up to 330 ps on a single net in run K6's
# first route, so the router takes the resistance of each layer into
# account and gives the worst tenth of the nets by slack the first pick
file delete $report_dir/6_1_congestion.rpt
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $report_dir/6_1_congestion.rpt \
  -resistance_aware \
  -critical_nets_percentage 10 \
  -allow_congestion \
  -verbose
check_congestion $report_dir/6_1_congestion.rpt $congested_limit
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
# estimate, so a second round takes up what the first left
foreach round {1 2} {
  if {$round > 1 && [sta::worst_slack_cmd max] >= 0} break
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_1_congestion_round_$round.rpt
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
  global_route \
    -congestion_iterations 30 \
    -congestion_report_file $report_dir/6_1_congestion_full_$round.rpt \
    -resistance_aware \
    -critical_nets_percentage 10 \
    -allow_congestion
  check_congestion $report_dir/6_1_congestion_full_$round.rpt $congested_limit
  estimate_parasitics -global_routing
  puts [format "Setup after round %d: %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
write_guides $build_dir/6_1_global_route.guide

estimate_parasitics -global_routing
check_supplies
report_stage 6_1_global_route
save_checkpoint 6_1_global_route
