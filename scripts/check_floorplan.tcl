# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed database against floorplan, scan and layer targets
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/pins.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
if {$fault ni {"" outline utilization}} {
  error "CHECK_FAULT must be outline or utilization, not '$fault'"
}
if {$fault eq "outline" && $::env(LEVEL) ne "top"} {
  error "CHECK_FAULT=outline applies to the top only"
}

# ==================================================================
# Limits
# ==================================================================

# Utilization within one point of the specification's target, and its
# channel, halo and aspect limits. The top routing layer and the die
# area come from the level's sign-off limits.
set limits_file [dict get {lane signoff/lane.limits.toml top signoff/craterellus.limits.toml} $::env(LEVEL)]
set utilization_target [dict get {lane 0.58 top 0.52} $::env(LEVEL)]
lassign [dict get {lane {0.57 0.59} top {0.51 0.53}} $::env(LEVEL)] utilization_low utilization_high
set channel_limit      12.0
set halo_least         1.0
set aspect_low         2.4
set aspect_high        2.6

set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits_text -> layer_limit]} {
  error "no routing top_layer in $limits_file"
}
if {$::env(LEVEL) eq "top"
    && ![regexp {\[\[goal\]\][^\[]*\n\s*figure\s*=\s*"die_area_um2"[^\[]*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> die_area_limit]} {
  error "no die_area_um2 goal in $limits_file"
}

# ==================================================================
# Helpers
# ==================================================================

set failures 0
set checks   0

proc check {name pass detail} {
  incr ::checks
  if {!$pass} {
    incr ::failures
  }
  puts [format "%-4s  %-30s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Overlap of two boxes given as {x1 y1 x2 y2} in dbu
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Instance outline grown by its halo
proc halo_box {inst} {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return [corners $box]
  }
  return [list \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Die edge that a pin touches
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Pins whose names match a pattern that stand on none of the sides given
proc misplaced_pins {pattern sides} {
  set total 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr total
    if {[pin_side $bterm] ni $sides} {
      lappend wrong [$bterm getName]
    }
  }
  return [list $total $wrong]
}

proc check_side {pattern sides} {
  lassign [misplaced_pins $pattern $sides] total wrong
  check "pins $pattern" [expr {$total > 0 && ![llength $wrong]}] \
    "$total on [join $sides { or }], [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc in_band {value} {
  return [expr {$value >= $::utilization_low && $value <= $::utilization_high}]
}

# Before the tree and repair the cells fill less than they will, so the
# lower bound holds only on a final database
set final_database [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"}]

proc used_in_band {value} {
  if {$::final_database} {
    return [in_band $value]
  }
  return [expr {$value <= $::utilization_high}]
}

# ==================================================================
# Fault runs
# ==================================================================

# The database is changed in memory only. The outline fault makes the
# die 20% taller from its south edge, and the utilization fault counts
# every standard cell twice further down.
if {$fault eq "outline"} {
  set box [$block getDieArea]
  $block setDieArea [odb::Rect x [$box xMin] [$box yMin] [$box xMax] \
    [expr {[$box yMin] + round(1.2 * ([$box yMax] - [$box yMin]))}]]
  puts "fault: die stretched to 120% of its height"
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ==================================================================
# Utilization
# ==================================================================

set cell_area  0.0
set macro_area 0.0
set blocks     {}
set lanes      {}
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    if {[$master getName] in $block_masters} {
      lappend lanes $inst
    } else {
      lappend macros $inst
      set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    }
    continue
  }
  # Fillers and decaps of a routed database only fill what is left
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
}
if {$fault eq "utilization"} {
  set cell_area [expr {2 * $cell_area}]
  puts "fault: cell area counted twice"
}
set lanes [lmap name [lsort -dictionary [lmap lane $lanes {$lane getName}]] {$block findInst $name}]

if {$final_database} {
  set band [format "target %.0f%% (%.0f%% to %.0f%%)" [expr {100 * $utilization_target}] \
    [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
} else {
  set band [format "target %.0f%%, at most %.0f%% before the final database" \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_high}]]
}

check "utilization setting" [in_band $utilization] \
  [format "%.2f against %.2f to %.2f" $utilization $utilization_low $utilization_high]

if {[llength $lanes]} {
  # Top: its cells, taps and macros over the band and the port strip,
  # which is the die less the lane row
  set lane_low  [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
  set lane_high [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
  set placeable [expr {[area $die] - [microns [expr {[$die xMax] - [$die xMin]}]] * [microns [expr {$lane_high - $lane_low}]]}]
  set used      [expr {($cell_area + $macro_area) / $placeable}]
  check "utilization" [used_in_band $used] \
    [format "%.1f%% of %.0f um2 placeable, %s" [expr {100 * $used}] $placeable $band]
} else {
  set used [expr {$cell_area / [area $core]}]
  check "utilization" [used_in_band $used] \
    [format "%.1f%% of %.0f um2 core, %s" [expr {100 * $used}] [area $core] $band]
}

# ==================================================================
# Outline
# ==================================================================

if {$::env(LEVEL) eq "top"} {
  set die_width  [microns [expr {[$die xMax] - [$die xMin]}]]
  set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
  set aspect     [expr {$die_width / $die_height}]
  check "die aspect" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%.1f x %.1f um, %.2f:1 against %.1f to %.1f" $die_width $die_height $aspect $aspect_low $aspect_high]
  check "die area" [expr {[area $die] <= $die_area_limit}] \
    [format "%.0f um2, limit %.0f um2" [area $die] $die_area_limit]
}

# ==================================================================
# Keep-outs
# ==================================================================

if {[llength $blocks]} {
  set thin {}
  foreach inst $blocks {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]] < $halo_least} {
      lappend thin [$inst getName]
    }
  }
  check "block halos" [expr {![llength $thin]}] \
    "[llength $blocks] blocks, [llength $thin] below $halo_least um [lrange $thin 0 3]"

  # Nothing placeable inside a halo
  set rows_in  0
  set cells_in 0
  set halos [lmap inst $blocks {halo_box $inst}]
  foreach row [$block getRows] {
    foreach halo $halos {
      if {[overlaps [corners [$row getBBox]] $halo]} {
        incr rows_in
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [corners [$inst getBBox]]
    foreach halo $halos {
      if {[overlaps $box $halo]} {
        incr cells_in
        break
      }
    }
  }
  check "halos clear" [expr {!$rows_in && !$cells_in}] "$rows_in rows and $cells_in cells inside halos"
}

if {[llength $lanes]} {
  # Lanes in index order from west to east, each under its own pins
  set order [lmap lane $lanes {[$lane getBBox] xMin}]
  check "lane order" [expr {$order eq [lsort -integer $order]}] \
    "[join [lmap lane $lanes {$lane getName}]] from west to east"

  # Channels west of each lane and east of the last, up to the die edge
  set edges [list [$die xMin]]
  foreach lane $lanes {
    lappend edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
  }
  lappend edges [$die xMax]
  set widths {}
  set open   {}
  foreach {west east} $edges {
    lappend widths [format %.2f [microns [expr {$east - $west}]]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $west && [$box xMax] >= $east
          && [$box yMin] <= $lane_low && [$box yMax] >= $lane_high} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open [format %.1f [microns $west]]
    }
  }
  check "channel widths" [expr {[tcl::mathfunc::max {*}$widths] <= $channel_limit && [tcl::mathfunc::min {*}$widths] > 0}] \
    "[tcl::mathfunc::min {*}$widths] to [tcl::mathfunc::max {*}$widths] um, limit $channel_limit"
  check "channel blockages" [expr {![llength $open]}] \
    "[expr {[llength $widths] - [llength $open]}] of [llength $widths] covered, open at $open"

  # Rows only in the band and the port strip
  set lane_row_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $lane_low && [$box yMin] < $lane_high} {
      incr lane_row_rows
    }
  }
  check "rows beside lanes" [expr {!$lane_row_rows}] "$lane_row_rows rows between strip and band"
}

# ==================================================================
# Pin sides
# ==================================================================

if {[llength $lanes]} {
  check_side adc_data* {south}
  check_side ddc_data* {north}
  check_side ahb_*     {east}
  check_side hclk      {east}
  check_side hresetn   {east}
  check_side scan_*    {west}
  check_side test_mode {west}
  check_side clk_smp   {west}

  # Each lane's 24 converter and 24 corrected bits stand over it
  set strays {}
  set index 0
  foreach lane $lanes {
    set box [$lane getBBox]
    foreach bus {adc_data ddc_data} {
      for {set bit [expr {24 * $index}]} {$bit < 24 * $index + 24} {incr bit} {
        set pin [[$block findBTerm $bus\[$bit\]] getBBox]
        if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
          lappend strays $bus\[$bit\]
        }
      }
    }
    incr index
  }
  check "sample pins over lanes" [expr {![llength $strays]}] "[llength $strays] outside their lane [lrange $strays 0 3]"

  # The sample clock enters beside the port strip
  set clock [[$block findBTerm clk_smp] getBBox]
  check "clk_smp at southwest" [expr {[$clock yMax] <= $lane_low}] \
    [format "at %.2f um, strip below %.2f um" [microns [$clock yMin]] [microns $lane_low]]
} else {
  check_side adc*      {south}
  check_side am*       {north}
  check_side cm*       {north}
  check_side xo*       {north}
  check_side xi*       {north}
  check_side cor*      {north}
  check_side prv*      {north}
  check_side clk_*     {north}
  foreach pattern {gain* offset* mu* lane_id* hist_* rst_n scan_*} {
    check_side $pattern {west east}
  }

  # Side pins stay on the upper part of the edges
  set low {}
  foreach bterm [$block getBTerms] {
    if {[pin_side $bterm] in {west east} && [[$bterm getBBox] yMin] < ([$die yMin] + [$die yMax]) / 2} {
      lappend low [$bterm getName]
    }
  }
  check "side pins upper half" [expr {![llength $low]}] "[llength $low] below half height [lrange $low 0 3]"
}

# ==================================================================
# Macros
# ==================================================================

# Edge of a macro on which its signal pins stand
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} { return west }
    if {[$pin xMax] >= [$box xMax]} { return east }
    if {[$pin yMin] <= [$box yMin]} { return south }
    return north
  }
}

if {[llength $lanes]} {
  # Every macro faces a partner across the pair channel, mirrored and
  # aligned with it on one edge
  set unpaired {}
  foreach macro $macros {
    set box     [$macro getBBox]
    set edge    [pin_edge $macro]
    set partner ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [pin_edge $other] ne [dict get {west east east west} $edge]} continue
      if {$edge eq "west"} {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
      } else {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      }
      set aligned [expr {abs([microns [expr {[$box yMin] - [$other_box yMin]}]]) < 0.1
                         || abs([microns [expr {[$box yMax] - [$other_box yMax]}]]) < 0.1}]
      if {abs([microns $gap] - $pair_channel) < 0.1 && $aligned} {
        set partner $other
      }
    }
    if {$edge ni {west east} || $partner eq ""} {
      lappend unpaired "[$macro getName] ([$macro getOrient], pins $edge)"
    }
  }
  check "macro pairs" [expr {[llength $macros] && ![llength $unpaired]}] \
    "[llength $macros] macros, [llength $unpaired] without a facing partner [lrange $unpaired 0 1]"

  # Each lane has its four macros above it, clear of its north pins.
  # The lane's M3 pins in a macro's shadow leave below the macro on M4,
  # so the gap must hold them on that pitch beside both halos.
  set misplaced {}
  set short     {}
  set m4_pitch  [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
  foreach lane $lanes {
    set lane_box [$lane getBBox]
    set own 0
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} continue
      incr own
      set shadowed 0
      foreach iterm [$lane getITerms] {
        set pin [$iterm getBBox]
        if {[$iterm getSigType] eq "SIGNAL" && [$pin yMax] >= [$lane_box yMax]
            && [$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax]} {
          if {[mterm_layer [$iterm getMTerm]] eq "M3"} {
            incr shadowed
          }
        }
      }
      set gap  [microns [expr {[$box yMin] - [$lane_box yMax]}]]
      set need [expr {[microns [[$lane getHalo] yMax]] + [microns [[$macro getHalo] yMin]] + $shadowed * $m4_pitch}]
      if {$gap < $need} {
        lappend short [format "%s %.2f<%.2f" [$macro getName] $gap $need]
      }
    }
    if {$own != 4} {
      lappend misplaced "[$lane getName] has $own"
    }
  }
  check "macros over lanes" [expr {![llength $misplaced]}] "[llength $misplaced] lanes without four [lrange $misplaced 0 1]"
  check "gap over lane pins" [expr {![llength $short]}] "[llength $short] macros too close [lrange $short 0 1]"
}

# ==================================================================
# Scan
# ==================================================================

set flops      0
set plain      {}
set off_enable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  incr flops
  if {[string match DFF* [$master getName]]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* [$master getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      incr off_enable
    }
  }
}
check "scan flops" [expr {$flops > 0 && ![llength $plain]}] \
  "$flops flops, [llength $plain] without scan [lrange $plain 0 2]"
check "scan enables" [expr {!$off_enable}] "$off_enable scan flops with an open SE pin"

# ==================================================================
# Routing layers
# ==================================================================

check "routing layer setting" [expr {$max_routing_layer eq $layer_limit}] \
  "$max_routing_layer against $layer_limit"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $layer_limit]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check "signal pin layers" [expr {![llength $high_pins]}] \
  "[llength $high_pins] pins above $layer_limit [lrange $high_pins 0 3]"

# Supply grid, where the level's limits bound it
if {[regexp {top_supply_layer\s*=\s*"(M\d)"} $limits_text -> supply_limit]} {
  set highest 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  check "supply layers" [expr {$highest > 0 && $highest <= [layer_number $supply_limit]}] \
    [expr {$highest ? "grid up to M$highest against $supply_limit" : "no supply grid"}]
}

# ==================================================================
# Result
# ==================================================================

puts [format "%d passed, %d failed" [expr {$checks - $failures}] $failures]
if {$failures} {
  exit 1
}
