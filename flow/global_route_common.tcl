# ------------------------------------------------------------------
# global_route_common.tcl
# Layers, reserve and congestion check of the top's global routes
# ------------------------------------------------------------------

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
# Congestion check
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


# Every global route of the top, the incremental ones too, takes the
# same options: the global_route command sets each option that is not
# given back to its default (50 congestion rounds, congestion not
# allowed, no resistance awareness). In run K25 the incremental route
# of the repair round ran without -allow_congestion, so each repaired
# net's reroute went on through up to 30 rounds of rerouting the nets
# of the congested cells left by the first route, and the repair round
# did not end in 90 minutes.
proc route_options {iterations report} {
  return [list -congestion_iterations $iterations -congestion_report_file $report \
            -resistance_aware -critical_nets_percentage 10 -allow_congestion]
}
