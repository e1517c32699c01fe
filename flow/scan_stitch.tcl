# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, one per clock branch
# ------------------------------------------------------------------

source flow/common.tcl
open_checkpoint 4_place
use_flavours $place_flavours

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ==================================================================
# Flops by branch
# ==================================================================

set branches {clk_dp 0 clk_acc 1}
dict for {clock index} $branches {
  set clock_net($index) [[$block findBTerm $clock] getNet]
  set flops($index) {}
}

foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  set index ""
  dict for {name candidate} $branches {
    if {$clock eq $clock_net($candidate)} {
      set index $candidate
    }
  }
  if {$index eq ""} {
    error "[$inst getName] is clocked by neither branch"
  }
  lappend flops($index) $inst
}

# ==================================================================
# Order
# ==================================================================

# The ports stand at the top of the west edge. Each chain runs down
# the west half row by row, serpentine, and back up the east half, so
# that both of its ends stay near the ports.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle     [expr {([$core xMin] + [$core xMax]) / 2}]

proc chain_order {insts} {
  set west {}
  set east {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {[$box yMin] / $::row_height}]
    if {$x < $::middle} {
      lappend west [list $row $x $inst]
    } else {
      lappend east [list $row $x $inst]
    }
  }
  set order {}
  set turn 0
  foreach {half rows} [list $west -decreasing $east -increasing] {
    set current ""
    set line {}
    foreach item [lsort -integer -index 0 $rows [lsort -integer -index 1 $half]] {
      lassign $item row x inst
      if {$row ne $current && [llength $line]} {
        lappend order {*}[expr {$turn % 2 ? [lreverse $line] : $line}]
        incr turn
        set line {}
      }
      set current $row
      lappend line $inst
    }
    lappend order {*}[expr {$turn % 2 ? [lreverse $line] : $line}]
    incr turn
  }
  return $order
}

# ==================================================================
# Stitch
# ==================================================================

# The swap left every SI on one tie, which goes now
set tie [$block findInst scan_tie_lo]
set low [$block findNet scan_in_low]
foreach iterm [$low getITerms] {
  $iterm disconnect
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $low

set buffer_master [[ord::get_db] findMaster $buffer_cell]

proc place_near {inst bterm} {
  set y [expr {min(max([[$bterm getBBox] yMin], [$::core yMin]), [$::core yMax] - $::row_height)}]
  $inst setLocation [$::core xMin] $y
  $inst setPlacementStatus PLACED
}

set channel [open $report_dir/4_2_scan_chains.txt w]
puts $channel [format "%-8s %-8s %6s  %10s" chain clock flops wire_um]

dict for {clock index} $branches {
  set order [chain_order $flops($index)]

  # Port buffers, as at every other switching port
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set input  [odb::dbInst_create $block $buffer_master scan_input_$index]
  set source [odb::dbNet_create $block scan_chain_${index}_head]
  [$input findITerm A] connect [$scan_in getNet]
  [$input findITerm Y] connect $source
  place_near $input $scan_in

  # The RTL ties each scan output low
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }

  set previous $source
  set wire 0
  set last_x [[$scan_in getBBox] xMin]
  set last_y [[$scan_in getBBox] yMin]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_[$flop getName]]
      $output connect $previous
    }
    set box [$flop getBBox]
    set wire [expr {$wire + abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
    set last_x [$box xMin]
    set last_y [$box yMin]
  }

  set output [odb::dbInst_create $block $buffer_master scan_output_$index]
  [$output findITerm A] connect $previous
  [$output findITerm Y] connect $out_net
  place_near $output $scan_out

  puts $channel [format "%-8d %-8s %6d  %10.1f" $index $clock [llength $order] [expr {double($wire) / $dbu}]]
}
close $channel
puts [exec cat $report_dir/4_2_scan_chains.txt]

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
