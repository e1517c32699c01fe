# ------------------------------------------------------------------
# scan_stitch_top.tcl
# Top scan chains and lane chain outputs
# ------------------------------------------------------------------

source flow/common.tcl
open_checkpoint 4_place
use_flavours $place_flavours

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set gate_master   [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set row_height    [[[lindex [$block getRows] 0] getSite] getHeight]

# Port buffers stand on the west edge beside their pins
proc place_near {inst bterm} {
  set y [expr {min(max([[$bterm getBBox] yMin], [$::core yMin]), [$::core yMax] - $::row_height)}]
  $inst setLocation [$::core xMin] $y
  $inst setPlacementStatus PLACED
}

# Every scan port passes an AND gate with scan_en beside its pin. With
# scan_en at 0 in functional mode the ports then carry no path, where
# lane 7's chains would otherwise cross the die inside the 355 and
# 400 ps port budgets for data that nobody samples.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

proc port_gate {name input output bterm} {
  set gate [odb::dbInst_create $::block $::gate_master $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $::scan_enable_net
  [$gate findITerm Y] connect $output
  place_near $gate $bterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==================================================================
# Ties
# ==================================================================

# The swap left every SI on one tie, and the RTL ties each scan output
# low. Both go now.
set low [$block findNet scan_in_low]
foreach iterm [$low getITerms] {
  $iterm disconnect
}
odb::dbInst_destroy [$block findInst scan_tie_lo]
odb::dbNet_destroy $low

for {set chain 0} {$chain < 18} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
}

# ==================================================================
# Lane chains
# ==================================================================

# scan_in[2l+k] already reaches u_lane_l scan_in[k] through the RTL's
# gate, which moves beside its pin. The lane's scan_out[k] leaves on
# scan_out[2l+k] through a port gate.
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst u_lane_$lane]
  foreach k {0 1} {
    set chain [expr {2 * $lane + $k}]
    set port  [$block findBTerm "scan_in\[$chain\]"]
    set gate  ""
    foreach iterm [[[$inst findITerm "scan_in\[$k\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [$gate getMaster] ne $gate_master} {
      error "[$inst getName] scan_in\[$k\] has no scan gate"
    }
    place_near $gate $port

    set pin    [$inst findITerm "scan_out\[$k\]"]
    set source [$pin getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_chain_${chain}_tail]
      $pin connect $source
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    port_gate scan_output_$chain $source [$port getNet] $port
  }
}

# ==================================================================
# Top flops by chain and branch
# ==================================================================

set sample_branches {clk_root clk_sol}
set bus_branches    {hclk_root}
foreach branch [concat $sample_branches $bus_branches] {
  set flops($branch) {}
}

foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set branch [[[$inst findITerm CLK] getNet] getName]
  if {![info exists flops($branch)]} {
    error "[$inst getName] is clocked by $branch, which has no chain"
  }
  lappend flops($branch) $inst
}

# ==================================================================
# Order
# ==================================================================

# Columns of about 4 um, each walked in y and the next walked back, so
# that the chain crosses the band about a hundred times instead of
# once per row
set column_width [expr {4 * $dbu}]

proc chain_order {insts direction} {
  set items {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {int(($x - [$::core xMin]) / $::column_width)}]
    lappend items [list $column $y $inst]
  }
  set order {}
  set turn 0
  set current ""
  set line {}
  foreach item [lsort -integer -index 0 -$direction [lsort -integer -index 1 $items]] {
    lassign $item column y inst
    if {$column ne $current && [llength $line]} {
      lappend order {*}[expr {$turn % 2 ? [lreverse $line] : $line}]
      incr turn
      set line {}
    }
    set current $column
    lappend line $inst
  }
  lappend order {*}[expr {$turn % 2 ? [lreverse $line] : $line}]
  return $order
}

# Flop whose D is reached from the output of a flop through buffers
# and inverters only
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set onward "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set onward [$pin getNet]
          }
        }
      }
    }
    set net $onward
  }
  error "no second stage after [$flop getName]"
}

# A synchronizer's first stage is followed in its chain by its own
# second stage, so that it still feeds that flop alone and no chain
# ends on it
proc keep_synchronizers {order} {
  foreach flop $order {
    if {![string match *stage1* [$flop getName]]} continue
    set second [next_stage $flop]
    set order [lsearch -all -inline -exact -not $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $flop] + 1}] $second]
  }
  return $order
}

# ==================================================================
# Stitch
# ==================================================================

# Connect SI of each flop in turn to the previous output, and return
# the last output net with the wire length walked in um
proc stitch {order head name} {
  set previous $head
  set wire 0
  lassign [center [lindex $order 0]] last_x last_y
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block ${name}_[$inst getName]]
      $output connect $previous
    }
    lassign [center $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  return [list $previous [expr {double($wire) / $::dbu}]]
}

proc chain_head {chain} {
  set port [$::block findBTerm "scan_in\[$chain\]"]
  set head [odb::dbNet_create $::block scan_chain_${chain}_head]
  port_gate scan_input_$chain [$port getNet] $head $port
  return $head
}

proc chain_tail {chain net} {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  port_gate scan_output_$chain $net [$port getNet] $port
}

set channel [open $report_dir/4_2_scan_chains.txt w]
puts $channel [format "%-6s %-10s %6s %10s" chain branch flops wire_um]

# Sample domain: east over the band on the root branch, then back west
# on the solver branch behind a lockup latch. The latch is open while
# the root clock is low, so the solver flops capture the last root bit
# half a cycle after it was launched, whichever branch is later.
set head  [chain_head 16]
set root  [keep_synchronizers [chain_order $flops(clk_root) increasing]]
set sol   [keep_synchronizers [chain_order $flops(clk_sol) decreasing]]
lassign [stitch $root $head scan_chain_16] root_tail root_wire
puts $channel [format "%-6d %-10s %6d %10.1f" 16 clk_root [llength $root] $root_wire]

set lockup [odb::dbInst_create $block $lockup_master scan_lockup_16]
set lockup_out [odb::dbNet_create $block scan_chain_16_lockup]
[$lockup findITerm D]   connect $root_tail
[$lockup findITerm CLK] connect [$block findNet clk_root]
[$lockup findITerm Q]   connect $lockup_out
lassign [center [lindex $sol 0]] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED

lassign [stitch $sol $lockup_out scan_chain_16] sol_tail sol_wire
chain_tail 16 $sol_tail
puts $channel [format "%-6d %-10s %6d %10.1f" 16 clk_sol [llength $sol] $sol_wire]

# AHB domain
set head [chain_head 17]
set bus  [keep_synchronizers [chain_order $flops(hclk_root) increasing]]
lassign [stitch $bus $head scan_chain_17] bus_tail bus_wire
chain_tail 17 $bus_tail
puts $channel [format "%-6d %-10s %6d %10.1f" 17 hclk_root [llength $bus] $bus_wire]

# ==================================================================
# Repeaters on the bus chain's head
# ==================================================================

# The bus flops stand at the east end and scan_in[17] enters on the
# west edge. The port gate's output is constant in functional mode,
# so repair leaves its 420 um net alone, and in shift the first SI pin
# saw 1.48 ns against 0.32 ns (run K7). Repeaters go in on the line
# from the gate to that flop.
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set repeater_spacing 60.0

# A pin of a lane stands on the lane's edge, far from its centre
proc pin_center {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return [center [$iterm getInst]]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc repeat_net {net prefix} {
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1} {
    error "[$net getName] needs one driver and one load"
  }
  set load [lindex $loads 0]
  lassign [center [$driver getInst]] x0 y0
  lassign [pin_center $load] x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
  set count  [expr {int(ceil($length / $::repeater_spacing)) - 1}]

  $load disconnect
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set name   ${prefix}_$index
    set buffer [odb::dbInst_create $::block $::repeater_master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set x [expr {$x0 + ($x1 - $x0) * ($index + 1) / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * ($index + 1) / ($count + 1)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $load connect $input
  return $count
}

set count [repeat_net $head scan_head_17_repeater]
puts $channel "chain 17 head: $count repeaters"

# The lane chains' inputs are the same: each port gate drives its
# lane's scan_in pin alone, up to 430 um from the west edge, and
# repair leaves the constant net alone. Chain 15's gate drove 93.8 fF
# against the AND2x2's 92.16 fF at the sign-off of run K12.
for {set chain 0} {$chain < 16} {incr chain} {
  set gate [$block findInst "g_scan_gate\\\[$chain\\\].u_gate.u_and"]
  if {$gate eq "NULL"} {
    error "no port gate for lane chain $chain"
  }
  set count [repeat_net [[$gate findITerm Y] getNet] scan_lane_${chain}_repeater]
  puts $channel "chain $chain lane input: $count repeaters"
}

# ==================================================================
# Port buffers
# ==================================================================

# The port gates came after the placement stage buffered the ports,
# so scan_en, the two top chains' inputs and every scan output met a
# gate straight from the pin (run K10). Each of these ports gets a
# buffer of its own beside the pin.
set port_buffer_master [[ord::get_db] findMaster $buffer_cell]
set buffered {}

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_(en|in|out)} $port]} continue
  set net    [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set name   [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set inner  [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  place_near $buffer $bterm
  lappend buffered $port
}
puts $channel "port buffers: [llength $buffered] ([join $buffered {, }])"
close $channel
puts [exec cat $report_dir/4_2_scan_chains.txt]

# Every chain must end on a flop that is no synchronizer's first stage
foreach order [list $sol $bus] {
  if {[string match *stage1* [[lindex $order end] getName]]} {
    error "a chain ends on [[lindex $order end] getName]"
  }
}

# ==================================================================
# Legal placement
# ==================================================================

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_supplies
report_stage 4_2_scan
save_checkpoint 4_2_scan
write_verilog $build_dir/4_2_scan.v
