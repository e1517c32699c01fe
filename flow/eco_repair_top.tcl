# ------------------------------------------------------------------
# eco_repair_top.tcl
# Threshold swaps, sizing and hold buffers on the routed top
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
source flow/wire_geometry.tcl

# As open_tree_checkpoint, without the placement estimate. Setup
# repair stops on EST-0104 once that estimate has been made, even with
# every net's parasitics read from a SPEF after it.
read_db $build_dir/6_2_detail_route.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_wire_models
set_propagated_clock [all_clocks]
set clock_tree_built 1
read_sdc $sdc_file

set scan_enable [get_ports $scan_enable_port]
unset_case_analysis $scan_enable
set add {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_enable {*}$add
  set add -add_delay
}
use_flavours {L SL}

set block [ord::get_db_block]

# Parasitics of the routed layout, extracted in a session of its own
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_4_eco_input.spef
}
report_stage 6_4_eco_before

# ==================================================================
# Twins
# ==================================================================

# A twin must have the cell's outline and pin shapes
proc same_pins {master twin} {
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "[$twin getName] has another outline than [$master getName]"
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      error "[$twin getName] has no pin [$mterm getName]"
    }
    set a [$mterm getBBox]
    set b [$other getBBox]
    if {[$a xMin] != [$b xMin] || [$a yMin] != [$b yMin] || [$a xMax] != [$b xMax] || [$a yMax] != [$b yMax]} {
      error "pin [$mterm getName] of [$twin getName] differs from [$master getName]"
    }
  }
}

proc twin {master from to} {
  if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$twin eq "NULL"} {
    return ""
  }
  same_pins $master $twin
  return $twin
}

proc swap_to {inst master} {
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  if {$lib_cell eq ""} {
    error "no timing view of [$master getName]"
  }
  replace_cell [get_cells [$inst getName]] $lib_cell
}

# Cells of a path's data part, from its endpoint back to the register
# that launches it
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver]} continue
    if {[$pin is_top_level_port]} break
    set db_inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$db_inst getMaster] isBlock]} break
    lappend cells $db_inst
    if {[[$db_inst getMaster] findMTerm CLK] ne "NULL"} break
  }
  return $cells
}

proc path_cells {ends} {
  set cells {}
  foreach path_end $ends {
    lappend cells {*}[data_cells $path_end]
  }
  return [lsort -unique $cells]
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# ==================================================================
# Setup by threshold swap
# ==================================================================

# An SLVT cell has the LVT cell's outline and pin shapes, so a swap
# changes no wire. Each pass takes the worst path to every endpoint
# below the margin and swaps each LVT cell of its data path, the
# launching register included, to its SLVT twin. repair_timing with
# the swap alone stopped on signal 11 (run K12's layout).
set setup_margin 10.0
set passes       12
set path_limit   2000

set swapped {}
set last_worst -1e9
for {set pass 1} {$pass <= $passes} {incr pass} {
  set worst [worst_setup]
  if {$worst >= $setup_margin} break
  set ends [find_timing_paths -path_delay max -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  # A swap makes the found paths stale, so the cells are read first
  set cells [path_cells $ends]
  set count 0
  foreach inst $cells {
    set master [twin [$inst getMaster] L SL]
    if {$master eq ""} continue
    swap_to $inst $master
    lappend swapped [$inst getName]
    incr count
  }
  puts [format "ECO setup swap %d: worst %.1f ps on %d paths, %d cells swapped" $pass $worst [llength $ends] $count]
  if {$count == 0} break
  # Passes 3 to 12 on run K15's layout moved the worst path by less
  # than 0.5 ps, once its cells were all SLVT
  if {$pass > 1 && $worst < $last_worst + 0.5} break
  set last_worst $worst
}
puts [format "ECO: %d cells swapped to SLVT, worst setup %.1f ps" [llength [lsort -unique $swapped]] [worst_setup]]
report_stage 6_4_eco_swap

# ==================================================================
# Hold by threshold swap
# ==================================================================

# An RVT twin slows a cell without moving a wire. Only combinational
# cells of failing hold paths are swapped, and a swap is undone when
# the worst setup slack falls below the floor or the cell's own setup
# slack ends below the margin. The swaps come before the incremental
# global route starts: made after it, they marked the nets of the 113
# swapped cells of run K15b as changed, the global route dropped their
# wires, and 215 unchanged nets reached the route without a wire. Flops keep their flavour because an RVT
# register also changes the hold check at its own D pin.
set hold_margin      2.0
set setup_floor      [expr {min(0.0, [worst_setup])}]
set hold_keep        15.0
set hold_passes      6
set hold_path_limit  500

proc pin_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_$kind]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set rvt_swapped {}
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  set worst [worst_hold]
  if {$worst >= $hold_margin} break
  set ends [find_timing_paths -path_delay min -group_path_count $hold_path_limit \
    -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
  set count 0
  foreach inst [path_cells $ends] {
    if {[[$inst getMaster] isSequential]} continue
    set master [twin [$inst getMaster] L R]
    if {$master eq ""} continue
    if {[pin_slack $inst max] < $hold_keep} continue
    set old_master [$inst getMaster]
    set old_hold [pin_slack $inst min]
    swap_to $inst $master
    if {[worst_setup] < $setup_floor || [pin_slack $inst max] < $hold_keep || [pin_slack $inst min] <= $old_hold} {
      swap_to $inst $old_master
      continue
    }
    lappend rvt_swapped [$inst getName]
    incr count
  }
  puts [format "ECO hold swap %d: worst %.1f ps on %d paths, %d cells swapped" $pass $worst [llength $ends] $count]
  if {$count == 0} break
}
puts [format "ECO: %d cells swapped to RVT, worst hold %.1f ps, worst setup %.1f ps" \
  [llength [lsort -unique $rvt_swapped]] [worst_hold] [worst_setup]]

# ==================================================================
# Placement before repair
# ==================================================================

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set connections [dict create]
set wired       [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# ==================================================================
# Setup by sizing
# ==================================================================

# Long nets keep their wires. Routed again, the drivers that sizing
# had made larger on run K15c got wires 10% longer on
# lower layers (net9948 of BUFx12f place9948, 184 um to 202 um), and
# the extracted setup slack read -97.8 ps against +0.04 ps in repair.
# Their nets take no hold buffer and none of their cells is resized or
# has its pins swapped.
set keep_length 40.0

set dbu        [$block getDbUnitsPerMicron]
set long_nets  {}
set long_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[wire_length [$net getWire]] < $keep_length * $dbu} continue
  if {![$net isDoNotTouch]} {
    lappend long_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      dict set long_cells [$inst getName] 1
    }
  }
}
puts [format "ECO: %d nets of %.0f um or more keep their wires, %d cells on them" \
  [llength $long_nets] $keep_length [dict size $long_cells]]

# The flags are set on the database objects, because the Verilog names
# of bus bits do not match as get_nets patterns. Only objects that had
# no flag before are listed, so clearing them leaves the design's own.
proc keep_wires {names kind flag} {
  set block [ord::get_db_block]
  foreach name $names {
    [$block find$kind $name] setDoNotTouch $flag
  }
}

# Fill goes back in once the changed cells are legal
remove_fillers
global_route -start_incremental

# Rebuffering builds its trees from the global routes, which this
# session takes from the guides, and stopped on RSZ-0074 (net9947:
# route to 1 of 5 pins). Buffer removal crashed in UnbufferMove on
# run K7's layout.
keep_wires $long_nets Net 1
keep_wires [dict keys $long_cells] Inst 1
repair_timing -setup -setup_margin 0 -sequence sizeup,swap
keep_wires [dict keys $long_cells] Inst 0

# ==================================================================
# Hold by buffers
# ==================================================================

repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
keep_wires $long_nets Net 0
global_connect

# ==================================================================
# Legal placement
# ==================================================================

# Every cell that repair left alone is held where it is. Without this,
# legalization turns each mirrored cell back to its row's orientation,
# which moved the pins of 41,219 nets on run K7's layout.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} continue
  if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set fill_cells {}
foreach tag $flavour_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

global_route -end_incremental

# ==================================================================
# Changed nets
# ==================================================================

# A net is routed again when its connections changed or one of its
# cells moved, flipped or took another outline
set resized 0
set added   0
set moved   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![dict exists $placed $name]} {
    incr added
    lappend moved $inst
    continue
  }
  lassign [dict get $placed $name] old_master location orient
  set width [[[ord::get_db] findMaster $old_master] getWidth]
  if {$old_master ne [$master getName] && [$master getWidth] != $width} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$master getWidth] != $width} {
    lappend moved $inst
  }
}

# A net whose wire is gone must be routed again whatever changed it
set changed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    dict set changed [$net getName] 1
  }
}
set unwired [dict size $changed]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
puts [format "ECO: %d cells resized, %d added, %d moved or added, %d nets changed, %d of them without a wire" \
  $resized $added [llength $moved] [dict size $changed] $unwired]

set channel [open $build_dir/6_4_eco_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $build_dir/6_4_eco_cells.txt w]
foreach inst [lsort [lmap inst $moved {$inst getName}]] {
  puts $channel [format "%-40s %s" $inst [expr {[dict exists $placed $inst] ? "moved" : "added"}]]
}
close $channel
save_checkpoint 6_4_eco_place
