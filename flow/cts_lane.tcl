# ------------------------------------------------------------------
# cts_lane.tcl
# Lane clock trees with matched branch latency
# ------------------------------------------------------------------

source flow/common.tcl
open_checkpoint 4_2_scan
use_flavours $place_flavours

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Trees
# ==================================================================

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer  BUFx12_ASAP7_75t_L

# Each branch gets a tree of its own. The builder stops with CTS-0065
# when it is called a second time in one session, so both are built in
# one call, and clk_dp, which reaches the adc registers at the south
# edge, then sets the target that clk_acc is delayed to.
clock_tree_synthesis -clk_nets {clk_dp clk_acc} -root_buf $root_buffer -buf_list $tree_buffers

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ==================================================================
# Branch latency
# ==================================================================

# Latency of every register of a clock at one corner, in ps
proc sink_latencies {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clk_acc gets a string of buffers between its port and its root, on
# a column under the pin, until its mean is within half a buffer of
# that of clk_dp at SS less the routed offset. Routing made clk_acc
# 15 ps later against clk_dp than this estimate read (run L8: 0.3 ps
# estimated, clk_acc 14.7 ps later routed), so the estimate aims at
# clk_dp being 15 ps later.
set routed_offset 15.0
set delay_cell  BUFx2_ASAP7_75t_L
set delay_limit 12
set pin         [[$block findBTerm clk_acc] getBBox]
set delay_x     [expr {double([$pin xMin]) / $dbu}]
set delay_y     [expr {double([[$block getCoreArea] yMax]) / $dbu - 1.0}]
set delays      {}

set gap [expr {[mean [sink_latencies clk_dp ss]] - [mean [sink_latencies clk_acc ss]]}]
set step 10.0
puts [format "Branch gap before delays: %.1f ps" $gap]
while {$gap - $routed_offset > $step / 2 && [llength $delays] < $delay_limit} {
  set name clk_acc_delay_[llength $delays]
  insert_buffer -net clk_acc -buffer_cell $delay_cell -buffer_name $name \
    -net_name clk_acc_delay_net -location [list $delay_x [expr {$delay_y - 0.54 * [llength $delays]}]]
  lappend delays $name
  estimate_parasitics -placement
  set after [expr {[mean [sink_latencies clk_dp ss]] - [mean [sink_latencies clk_acc ss]]}]
  set step [expr {$gap - $after}]
  set gap $after
}
puts [format "Branch gap with %d delay buffers: %.1f ps" [llength $delays] $gap]

# ==================================================================
# Legal placement
# ==================================================================

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Clock report
# ==================================================================

set channel [open $report_dir/5_1_cts_clocks.txt w]
puts $channel "Delay buffers at the clk_acc root: [llength $delays] x $delay_cell"
puts $channel ""
puts $channel [format "%-8s %-7s %6s %9s %9s %9s" corner clock sinks mean_ps min_ps max_ps]
foreach corner {ss ff} {
  set all {}
  foreach clock {clk_dp clk_acc} {
    set times [sink_latencies $clock $corner]
    lappend all {*}$times
    puts $channel [format "%-8s %-7s %6d %9.1f %9.1f %9.1f" $corner $clock [llength $times] \
      [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set mean_gap [expr {[mean [sink_latencies clk_dp $corner]] - [mean [sink_latencies clk_acc $corner]]}]
  puts $channel [format "%-8s %-7s %6d %9s %9s %9.1f   skew across both, mean gap %.1f" $corner both [llength $all] \
    "" "" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $mean_gap]
}
close $channel
puts [exec cat $report_dir/5_1_cts_clocks.txt]

check_supplies
report_stage 5_1_cts
save_checkpoint 5_1_cts
