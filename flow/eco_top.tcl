# ------------------------------------------------------------------
# eco_top.tcl
# Top setup repair on the extracted routed layout, by threshold swap
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl

# As open_tree_checkpoint, without the placement estimate. Setup
# repair stops on EST-0104 once that estimate has been made, even with
# every net's parasitics read from a SPEF after it.
read_db $build_dir/6_2_markers.odb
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

# Parasitics of the routed layout, read for each corner in turn. The
# kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco_input.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_3_eco_input.spef
}
report_stage 6_3_eco_before

# ==================================================================
# Threshold swap
# ==================================================================

# An SLVT cell has the LVT cell's outline and pin shapes, so a swap
# changes no wire and the routed layout stays as it is. Sizing and
# buffering change pins and nets, and the detailed route of the changed
# nets on this layout stopped on broken connections of nets that it had
# not touched (run K7). repair_timing with the swap alone stopped on
# signal 11 (run K12's layout), so the swap is made here: each pass takes
# the worst path to every endpoint below the margin and swaps each LVT
# cell of its data path, the launching register included, to its SLVT
# twin.
set setup_margin 10.0
set passes       12
set path_limit   2000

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

proc twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  same_pins $master $twin
  return $twin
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

set swapped {}
set last_worst -1e9
for {set pass 1} {$pass <= $passes} {incr pass} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $setup_margin} break
  set ends [find_timing_paths -path_delay max -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  # A swap makes the found paths stale, so the cells are read first
  set cells [path_cells $ends]
  set count 0
  foreach inst $cells {
    set master [twin [$inst getMaster]]
    if {$master eq ""} continue
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    replace_cell [get_cells [$inst getName]] $lib_cell
    lappend swapped [$inst getName]
    incr count
  }
  puts [format "ECO pass %d: worst %.1f ps on %d paths, %d cells swapped" $pass $worst [llength $ends] $count]
  if {$count == 0} break
  # Passes 3 to 12 on run K15's layout moved the worst path by less
  # than 0.5 ps, once its cells were all SLVT
  if {$pass > 1 && $worst < $last_worst + 0.5} break
  set last_worst $worst
}
puts [format "ECO: %d cells swapped, worst setup %.1f ps" [llength [lsort -unique $swapped]] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Hold is not repaired here. The same swap the other way, to RVT twins,
# took a trial on the lane's routed layout from +26.5 to -242.0 ps of
# setup after three swaps whose own pins kept 40 ps, and made hold worse.

report_stage 6_3_eco

# ==================================================================
# Result
# ==================================================================

# Extraction dropped the router's patches from this session's database,
# so the swaps go into a fresh copy of the routed database, which keeps
# them (run K15's first sign-off found end-of-line and area markers
# where they had gone)
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build_dir/6_2_markers.odb
set fresh_block [[$fresh getChip] getBlock]
foreach name [lsort -unique $swapped] {
  set inst   [$fresh_block findInst $name]
  set master [$fresh findMaster [[[$block findInst $name] getMaster] getName]]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "cannot swap $name in the routed database"
  }
}
odb::write_db $fresh $build_dir/6_3_eco.odb
