# ------------------------------------------------------------------
# cts_top.tcl
# Sample trunk, H-tree, lane taps and leaf trees
# ------------------------------------------------------------------

source flow/common.tcl
source flow/clock_latency.tcl
open_checkpoint 4_2_scan
use_flavours $place_flavours

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

# ==================================================================
# Cells
# ==================================================================

set trunk_cell  BUFx12f_ASAP7_75t_L
set match_cell  BUFx4_ASAP7_75t_L
set leaf_cell   BUFx4_ASAP7_75t_L
set macro_cell  BUFx12f_ASAP7_75t_L
set delay_cell  BUFx2_ASAP7_75t_L
set tree_cells  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ==================================================================
# Geometry
# ==================================================================

set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lanes [$block findInst u_lane_$lane]
}

# Taps stand in the band's second row, straight above each lane's
# clock pins. The trunk and the H-tree run in the seventh row of the
# slab.
set lane_top [expr {[[[lindex $lanes 0] getBBox] yMax] + round($lane_halo * $dbu)}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 -unique $rows]
set band_rows {}
foreach item $rows {
  if {[lindex $item 0] >= $lane_top} {
    lappend band_rows $item
  }
}
set strip_y [microns [lindex $rows 0 0]]

# The slab is the part of the band that the macros leave free over the
# full width. The trunk runs in it, and the macro drivers stand in its
# row next to the macros' clock pins.
set macro_low  [[$block getDieArea] yMax]
set macro_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $lane_master} {
    set macro_low  [expr {min($macro_low, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
    set macro_high [expr {max($macro_high, [[$inst getBBox] yMax] + round($macro_halo * $dbu))}]
  }
}
set slab_rows {}
foreach item $band_rows {
  set row_y [lindex $item 0]
  if {$row_y + [[[lindex $item 1] getSite] getHeight] <= $macro_low || $row_y >= $macro_high} {
    lappend slab_rows $item
  }
}
if {$macro_edge eq "north"} {
  set macro_row_y [microns [lindex $slab_rows end 0]]
} else {
  set macro_row_y [microns [lindex $slab_rows 0 0]]
}
set tap_y   [microns [lindex $band_rows 1 0]]
set trunk_y [microns [lindex $slab_rows 6 0]]

# Site grid of the rows
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set core_x     [$core xMin]

proc place_at {inst x y} {
  set x [expr {$::core_x + round((round($x * $::dbu) - $::core_x) / double($::site_width)) * $::site_width}]
  set best ""
  foreach item $::rows {
    lassign $item row_y row
    if {$best eq "" || abs($row_y - $y * $::dbu) < abs([lindex $best 0] - $y * $::dbu)} {
      set best $item
    }
  }
  lassign $best row_y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

set tap_x {}
foreach lane $lanes {
  set box [[$lane findITerm clk_dp] getBBox]
  lappend tap_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ==================================================================
# Netlist helpers
# ==================================================================

proc new_buffer {name cell input output x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

# A net never takes the name of a cell, since a SPEF reader takes
# NAME:1 for a pin of cell NAME when both exist
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Flop that drives a net through buffers and inverters, with those
# cells, so that the chain can be placed as one. Repair gives the long
# enable and reset nets a repeater every 120 um, so a chain can hold
# several.
proc driver_chain {net} {
  set cells {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend cells $driver
    if {[$driver findITerm SI] ne "NULL"} {
      return $cells
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register drives [$net getName]"
}

# ==================================================================
# Trunk rule
# ==================================================================

# The trunk takes the plain rule. M6 and M7 allow only widths of 32,
# 160, 288, 416 and 544 nm, so the double-width rule of run K7 broke
# M6.W.3 and M7.W.3, and a 160 nm wire cannot pass between the grid's
# M6 pad rows, 216 nm apart, which need 72 nm from any wire. A
# minimum-width wire passes a strap column in 20 of every 32 row gaps.
# K7's wide trunk dropped to M4 under the pads at about a dozen places on
# each net.
set trunk_nets {}
proc trunk_net {name} {
  set net [new_net $name]
  lappend ::trunk_nets $net
  return $net
}

# ==================================================================
# Root
# ==================================================================

# The mux and the root buffer stand in the port strip at the corner
# pin, and the trunk climbs the west channel from there
set clk_root [$block findNet clk_root]
set root_x   [expr {[microns $core_x] + 1.0}]
place_at [$block findInst u_mux_smp.u_ao]  $root_x $strip_y
place_at [$block findInst u_mux_smp.u_inv] $root_x [expr {$strip_y + 0.27}]

# Every sink leaves clk_root, which keeps the mux and the root buffer.
# The bus mux, held since the power grid, is released for the move.
set bus_mux [$block findInst u_mux_ahb.u_ao]
$bus_mux setDoNotTouch 0
set root_sinks {}
foreach iterm [$clk_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_sinks $iterm
    $iterm disconnect
  }
}
# Port net held with the trunk
lappend trunk_nets $clk_root

# ==================================================================
# Trunk and H-tree
# ==================================================================

# H-tree nodes sit midway between the taps they feed, so that every
# branch of a level has the same length
set level2_x [lmap {west east} $tap_x {expr {($west + $east) / 2}}]
set level1_x [lmap {west east} $level2_x {expr {($west + $east) / 2}}]
set level0_x [expr {([lindex $level1_x 0] + [lindex $level1_x 1]) / 2}]

# The run east to the H-tree root and each first H-tree branch take a
# repeater halfway, since a 226 um net behind one buffer costs more in
# wire than a second buffer does. The climb up the west channel has no
# rows to hold one.
set trunk_0 [trunk_net clock_trunk_0]
set trunk_1 [trunk_net clock_trunk_1]
set trunk_2 [trunk_net clock_trunk_2]
set h0      [trunk_net clock_h0]
set clock_cells {}
lappend clock_cells [new_buffer clock_root    $trunk_cell $clk_root $trunk_0 [expr {$root_x + 1.5}] $strip_y]
lappend clock_cells [new_buffer clock_trunk_1 $trunk_cell $trunk_0 $trunk_1 $root_x $trunk_y]
lappend clock_cells [new_buffer clock_trunk_2 $trunk_cell $trunk_1 $trunk_2 [expr {($root_x + $level0_x) / 2}] $trunk_y]
lappend clock_cells [new_buffer clock_h0      $trunk_cell $trunk_2 $h0 $level0_x $trunk_y]

set h1_nets {}
foreach x $level1_x index {0 1} {
  set half [trunk_net clock_h1_half_$index]
  set net  [trunk_net clock_h1_$index]
  lappend clock_cells [new_buffer clock_h1_half_$index $trunk_cell $h0 $half [expr {($level0_x + $x) / 2}] $trunk_y]
  lappend clock_cells [new_buffer clock_h1_$index $trunk_cell $half $net $x $trunk_y]
  lappend h1_nets $net
}

set h2_nets {}
foreach x $level2_x index {0 1 2 3} {
  set net [trunk_net clock_h2_$index]
  lappend clock_cells [new_buffer clock_h2_$index $trunk_cell [lindex $h1_nets [expr {$index / 2}]] $net $x $trunk_y]
  lappend h2_nets $net
}

# Each last H-tree node drives the cells of its two taps directly. On
# run K8's extracted tree this takes 8 to 15 ps off the sinks, less than
# the tap buffer's own delay, since the tap cells then see the slew at
# the far end of the H2 net.
set tap_nets {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend tap_nets [lindex $h2_nets [expr {$index / 2}]]
}

# ==================================================================
# Bus branch in test mode
# ==================================================================

# In test mode the bus mux takes the sample root, here from the east
# H-tree branch through a buffer of its own, so that scan_clk reaches
# the bus registers about as late as the sample registers
set bus_pin [$bus_mux findITerm B1]
if {$bus_pin ni $root_sinks} {
  error "u_mux_ahb does not take clk_root"
}
set root_sinks [lsearch -all -inline -not -exact $root_sinks $bus_pin]
set bus_net    [new_net clock_bus]
lappend clock_cells [new_buffer clock_bus $match_cell [lindex $h2_nets 3] $bus_net \
  [expr {[lindex $level2_x 3] + 1.5}] $trunk_y]
$bus_pin connect $bus_net
$bus_mux setDoNotTouch 1

# test_mode enters on the west edge, and its net is held as
# instantiated, so the bus mux at the east end takes its select through
# a chain of repeaters along the slab instead
set select_net [[$block findBTerm test_mode] getNet]
set select_inv [$block findInst u_mux_ahb.u_inv]
set select_pins [list [$select_inv findITerm A] [$bus_mux findITerm B2]]
$select_net setDoNotTouch 0
$select_inv setDoNotTouch 0
$bus_mux setDoNotTouch 0
foreach iterm $select_pins {
  $iterm disconnect
}

set select_y [microns [lindex $slab_rows 3 0]]
set start_x  [microns [$core xMin]]
set mux_x    [microns [[$bus_mux getBBox] xMin]]
set count    [expr {max(1, int(ceil(($mux_x - $start_x) / 80.0)))}]
set input    $select_net
set select_cells {}
for {set index 0} {$index < $count} {incr index} {
  set name  test_mode_repeater_$index
  set x     [expr {$start_x + ($mux_x - $start_x) * ($index + 1) / $count}]
  set net   [odb::dbNet_create $block ${name}_net]
  lappend select_cells [new_buffer $name $match_cell $input $net $x $select_y]
  set input $net
}
foreach iterm $select_pins {
  $iterm connect $input
}
$select_net setDoNotTouch 1
$select_inv setDoNotTouch 1
$bus_mux setDoNotTouch 1

# ==================================================================
# Lane taps
# ==================================================================

# At each tap: the lane's regional gate, a buffer matched to it for
# clk_dp, a leaf buffer for the top's registers of the column, and
# behind the gate a head buffer for the macros. The gate's enable and
# the lane's reset registers stand beside the gate.
set leaf_nets  {}
foreach lane $lanes x $tap_x tap $tap_nets index {0 1 2 3 4 5 6 7} {
  set gate [$block findInst u_gate_acc_$index.u_icg]
  [$gate findITerm CLK] connect $tap
  place_at $gate [expr {$x + 1.5}] $tap_y
  lappend clock_cells $gate

  set dp [new_net clock_dp_$index]
  lappend clock_cells [new_buffer clock_dp_$index $match_cell $tap $dp [expr {$x - 1.5}] $tap_y]
  move_pin [$lane findITerm clk_dp] $dp

  set leaf [new_net clock_leaf_$index]
  lappend clock_cells [new_buffer clock_leaf_$index $leaf_cell $tap $leaf $x [expr {$tap_y + 0.54}]]
  lappend leaf_nets $leaf

  # Macro branch: a head at the tap, then one driver for each macro in
  # the top row of the slab, under the macro's clock pins. Those stand
  # about 32 um up the pin edge and take 25 fF each, so a driver that
  # served more than one macro would add the wire's resistance into a
  # 100 fF load.
  set gated [[$gate findITerm GCLK] getNet]
  set chain [new_net clock_macro_chain_$index]
  lappend clock_cells [new_buffer clock_macro_head_$index $match_cell $gated $chain [expr {$x + 1.5}] [expr {$tap_y + 0.54}]]
  set macro_nets($index) {}
  set column {}
  foreach iterm [$gated getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock] && $inst ne $lane} {
      lappend column $inst
    }
  }
  foreach inst [lsort -unique $column] {
    set clock_x [microns [[[$inst findITerm rclk] getBBox] xMin]]
    set name  clock_[string map {. _} [$inst getName]]
    set macro [new_net $name]
    lappend clock_cells [new_buffer $name $macro_cell $chain $macro $clock_x $macro_row_y]
    lappend macro_nets($index) $macro
    foreach pin {rclk wclk} {
      move_pin [$inst findITerm $pin] $macro
    }
  }
  if {[llength $macro_nets($index)] != 4} {
    error "[$lane getName] has [llength $macro_nets($index)] macros on its gate"
  }

  set offset 0
  foreach net [list [[$gate findITerm ENA] getNet] [[$lane findITerm rst_n] getNet]] {
    foreach cell [driver_chain $net] {
      place_at $cell [expr {$x + 3.0 + $offset}] [expr {$tap_y + 0.27}]
      set offset [expr {$offset + 1.5}]
    }
  }
}

# Solver gate in the middle, on the H-tree root, with its enable
set sol_gate [$block findInst u_gate_sol.u_icg]
[$sol_gate findITerm CLK] connect $h0
place_at $sol_gate [expr {$level0_x + 2.0}] $trunk_y
lappend clock_cells $sol_gate
set offset 0
foreach cell [driver_chain [[$sol_gate findITerm ENA] getNet]] {
  place_at $cell [expr {$level0_x + 4.0 + $offset}] [expr {$trunk_y + 0.27}]
  set offset [expr {$offset + 1.5}]
}

# ==================================================================
# Top registers to the nearest tap
# ==================================================================

# Each register pin is remembered with its group for the balance
set member {}
foreach iterm $root_sinks {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq [[$block findInst u_lane_0] getMaster]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x   [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  foreach tap $tap_x index {0 1 2 3 4 5 6 7} {
    if {abs($tap - $x) < abs([lindex $tap_x $nearest] - $x)} {
      set nearest $index
    }
  }
  $iterm connect [lindex $leaf_nets $nearest]
  dict set member "[$inst getName]/[[$iterm getMTerm] getName]" leaf_$nearest
}

foreach iterm $root_sinks {
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName] lost its clock"
  }
}

foreach iterm [[$block findNet clk_sol] getITerms] {
  if {[$iterm isInputSignal]} {
    dict set member "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" sol
  }
}


global_connect
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# ==================================================================
# Leaf trees
# ==================================================================

# Only the leaf nets get trees. The trunk, the taps and the macro
# branches are built above and must not be buffered again.
set hclk_root [$block findNet hclk_root]
clock_tree_synthesis \
  -clk_nets  [lmap net [concat $leaf_nets [list [$block findNet clk_sol] $hclk_root]] {$net getName}] \
  -root_buf  BUFx12_ASAP7_75t_L \
  -buf_list  $tree_cells \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# ==================================================================
# Balance
# ==================================================================

# Lane registers arrive at the lane's pin plus its own measured
# latency, which is read from the lane's clock table
set lane_latency {}
set table [open $::env(LANE_LATENCY_FILE)]
foreach line [split [read $table] \n] {
  if {[regexp {^(clk_dp|clk_acc)\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)} $line -> branch low mean high]} {
    dict set lane_latency $branch [list $low $mean $high]
  }
}
close $table
foreach branch {clk_dp clk_acc} {
  if {![dict exists $lane_latency $branch]} {
    error "$::env(LANE_LATENCY_FILE) has no $branch latency"
  }
}

foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set key   "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $member $key]} {
    lappend groups([dict get $member $key]) $pin
  }
}
foreach index {0 1 2 3 4 5 6 7} {
  set groups(macro_$index) {}
  foreach net $macro_nets($index) {
    lappend groups(macro_$index) {*}[get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  }
  set root(leaf_$index)  clock_leaf_${index}_net
  set root(macro_$index) clock_macro_chain_${index}_net
  set spot(leaf_$index)  [list [lindex $tap_x $index] [expr {$tap_y + 0.81}]]
  set spot(macro_$index) [list [expr {[lindex $tap_x $index] + 1.5}] [expr {$tap_y + 1.08}]]
}
set root(sol) clk_sol
set spot(sol) [list [expr {$level0_x + 2.0}] [expr {$trunk_y + 0.54}]]

# The bus registers are balanced in shift terms, because only there
# does the sample root reach them
set groups(bus) [all_registers -clock hclk -clock_pins]
set root(bus)   clock_bus_net
set spot(bus)   [list [expr {[lindex $level2_x 3] + 3.0}] [expr {$trunk_y + 0.27}]]
foreach group [array names root] {
  if {![info exists groups($group)] || ![llength $groups($group)]} {
    error "clock group $group has no sinks"
  }
}

# In shift, scan_clk reaches a bus register at the sample root's
# arrival at the mux's test leg plus the local tree behind the mux
proc shift_mean {group} {
  if {$group ne "bus"} {
    return [group_mean $group]
  }
  set leg  [clock_arrival_ps [get_pins u_mux_ahb.u_ao/B1] ss]
  set port [clock_arrival_ps [get_pins u_mux_ahb.u_ao/A1] ss]
  return [expr {$leg + [group_mean bus] - $port}]
}

proc lane_target {} {
  set times {}
  foreach index {0 1 2 3 4 5 6 7} {
    foreach branch {clk_dp clk_acc} {
      set pin [clock_arrival_ps [get_pins u_lane_$index/$branch] ss]
      lappend times [expr {$pin + [lindex [dict get $::lane_latency $branch] 1]}]
    }
  }
  return [lindex [spread $times] 1]
}

# Means are taken on every eighth sink while balancing, which keeps
# each pass to a few hundred queries
proc group_mean {group} {
  set pins {}
  set index 0
  foreach pin $::groups($group) {
    if {$index % 8 == 0} {
      lappend pins $pin
    }
    incr index
  }
  return [lindex [spread [arrivals_ps $pins ss]] 1]
}

# Delay buffers go in at the root of each group, between its head and
# the rest. A first pass takes the gap at a guessed 25 ps a buffer,
# short of the target, and a second pass the rest at the delay that
# each group measured. A group takes 16 buffers at most.
set guess       25.0
set delay_limit 16
set delays      {}
foreach group [array names groups] {
  set added($group) 0
}
foreach pass {1 2} {
  set target [lane_target]
  foreach group [lsort [array names groups]] {
    set before [shift_mean $group]
    set gap    [expr {$target - $before}]
    if {$pass == 1} {
      set count [expr {max(0, int(floor($gap / $guess)))}]
      set first($group) $before
    } else {
      set unit  [expr {$added($group) ? ($before - $first($group)) / $added($group) : $guess}]
      set count [expr {$unit > 0 ? max(0, int(round($gap / $unit))) : 0}]
    }
    set count [expr {min($count, $delay_limit - $added($group))}]
    puts [format "Pass %d %-8s target %6.1f mean %6.1f gap %6.1f, %d buffers" $pass $group $target $before $gap $count]
    lassign $spot($group) x y
    for {set step 0} {$step < $count} {incr step} {
      set name clock_delay_${group}_$added($group)
      insert_buffer -net $root($group) -buffer_cell $delay_cell -buffer_name $name \
        -net_name ${name}_net -location [list $x [expr {$y + 0.27 * ($added($group) % 8)}]]
      incr added($group)
    }
  }
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    lappend delays $inst
  }
}

# Repair cannot buffer up to a held pin, so each gate's test enable
# gets a buffer of its own beside the gate, and repair buffers scan_en
# up to those
foreach gate [concat [lmap index {0 1 2 3 4 5 6 7} {$block findInst u_gate_acc_$index.u_icg}] [list $sol_gate]] {
  set pin  [$gate findITerm SE]
  set name [string map {. _} [$gate getName]]_se
  set net  [new_net $name]
  set box  [$gate getBBox]
  new_buffer $name $buffer_cell [$pin getNet] $net [microns [$box xMin]] [expr {[microns [$box yMin]] + 0.27}]
  move_pin $pin $net
}

# Every clock cell of the trunk, the taps and the delays keeps its
# size and place from here on. The global connection skips held
# cells, so their supplies are connected first.
global_connect
foreach inst [concat $clock_cells $delays $select_cells] {
  $inst setDoNotTouch 1
}
foreach net [concat $trunk_nets $tap_nets] {
  $net setDoNotTouch 1
}

# The trunk and the H-tree route at the plain width and spacing. A rule of
# 160 nm wires 96 nm apart (review R6-1) takes about five M6 tracks, and
# over the macros M6 has seven to a global-route cell. With it, the global
# route ran out its 50 rounds with overflow, dropped the rule on one net
# and began another 50, once for each of the nine nets (runs K19 and K24).

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Clock table
# ==================================================================

# Group means on the same sample as the balance. The clock report
# gives every sink.
set channel [open $report_dir/5_1_cts_clocks.txt w]
puts $channel [format "Target at SS %.1f ps, %d delay buffers" [lane_target] [llength $delays]]
puts $channel ""
puts $channel [format "%-10s %6s %8s %9s" group sinks buffers mean_ps]
foreach group [lsort -dictionary [array names groups]] {
  puts $channel [format "%-10s %6d %8d %9.1f" $group [llength $groups($group)] $added($group) [shift_mean $group]]
}
foreach index {0 1 2 3 4 5 6 7} {
  foreach branch {clk_dp clk_acc} {
    set pin [clock_arrival_ps [get_pins u_lane_$index/$branch] ss]
    puts $channel [format "%-10s %6s %8s %9.1f   at the lane pin" ${branch}_$index 1 -- $pin]
  }
}
close $channel
puts [exec cat $report_dir/5_1_cts_clocks.txt]

check_supplies
report_stage 5_1_cts
save_checkpoint 5_1_cts
