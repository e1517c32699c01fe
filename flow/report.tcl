# ------------------------------------------------------------------
# report.tcl
# Timing, area and cell reports of a stage
# ------------------------------------------------------------------

# Every supply pin of every instance must be on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# The SDC as written, with the scan enable held again, must leave no
# endpoint unconstrained, no register unclocked and no loop uncut
proc check_constraints {file} {
  read_sdc $::sdc_file
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file]} {
    error "constraints are incomplete, see $file"
  }
}

# Worst slack, total negative slack and failing endpoints of one
# check at one corner, with the endpoints listed in the file
proc slack_figures {scene check file} {
  set side [dict get {setup max hold min} $check]
  report_checks -path_delay $side -scenes $scene -format end -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 > $file
  set channel [open $file]
  set failing [regexp -all {VIOLATED} [read $channel]]
  close $channel
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  return [list $worst $total $failing]
}

# The core, or with hardened blocks the die less their row, which
# leaves the band and the port strip
proc placeable_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set low   inf
  set high  -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      set low  [expr {min($low, [[$inst getBBox] yMin])}]
      set high [expr {max($high, [[$inst getBBox] yMax])}]
    }
  }
  if {$high < $low} {
    set core [$block getCoreArea]
    return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  }
  set die [$block getDieArea]
  return [expr {double([$die dx]) * ([$die dy] - ($high - $low)) / $dbu / $dbu}]
}

proc report_stage {stage} {
  set base $::report_dir/$stage

  # Paths
  report_checks -path_delay max -scenes ss -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $base.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $base.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt

  lassign [slack_figures ss setup $base.setup_endpoints.rpt] setup_worst setup_total setup_failing
  lassign [slack_figures ff hold $base.hold_endpoints.rpt] hold_worst hold_total hold_failing

  # Cells by kind and flavour, and the area of every instance with taps
  # and macros. Hardened blocks count apart.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 taps 0 flops 0 buffers 0 L 0 R 0 SL 0 blocks 0 macros 0]
  set area   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name in $::block_masters} {
      dict incr counts blocks
      continue
    }
    set area   [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
      dict incr counts $tag
    }
    if {[$master isSequential]} {
      dict incr counts flops
    } elseif {[regexp {^BUF} $name]} {
      dict incr counts buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set placeable [placeable_area]

  set channel [open $base.summary w]
  foreach {key value format} [list \
    setup_wns_ps          $setup_worst                                   %.1f \
    setup_tns_ps          $setup_total                                   %.1f \
    setup_violations      $setup_failing                                 %d   \
    hold_wns_ps           $hold_worst                                    %.1f \
    hold_tns_ps           $hold_total                                    %.1f \
    hold_violations       $hold_failing                                  %d   \
    slew_violations       [sta::max_slew_violation_count]                %d   \
    cap_violations        [sta::max_capacitance_violation_count]         %d   \
    cells                 [dict get $counts cells]                       %d   \
    flops                 [dict get $counts flops]                       %d   \
    buffers               [dict get $counts buffers]                     %d   \
    taps                  [dict get $counts taps]                        %d   \
    blocks                [dict get $counts blocks]                      %d   \
    macros                [dict get $counts macros]                      %d   \
    cells_lvt             [dict get $counts L]                           %d   \
    cells_rvt             [dict get $counts R]                           %d   \
    cells_slvt            [dict get $counts SL]                          %d   \
    slvt_pct              [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}] %.1f \
    instance_area_um2     $area                                          %.1f \
    core_area_um2         $core_area                                     %.1f \
    placeable_area_um2    $placeable                                     %.1f \
    utilization_pct       [expr {100.0 * $area / $placeable}]            %.1f] {
    puts $channel [format "%-20s %12s" $key [format $format $value]]
  }
  close $channel
  puts [exec cat $base.summary]
}
