# ------------------------------------------------------------------
# eco_top.tcl
# Top timing repair on the extracted routed layout
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl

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

# Parasitics of the routed layout, read for each corner in turn. The
# kit has one set of extraction rules, which serves both corners.
proc extracted_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/6_3_eco_input.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/6_3_eco_input.spef
  }
}

# Every routed net with the shapes of the pins on it, to find the nets
# whose wires no longer meet their pins. A Vt twin has the same pin
# shapes, so its nets keep their wires.
proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

extracted_parasitics
report_stage 6_3_eco_before

# ==================================================================
# Repair
# ==================================================================

# The incremental route opens before repair, so that the nets that
# repair changes are estimated from their new routes while every other
# net keeps its extracted parasitics
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
global_route -start_incremental
set before [net_state]
set widths {}
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}

# Setup at SS by sizing and Vt alone, so that no net changes. Buffering
# on the routed layout stops on RSZ-0074 where a net has no global
# route, and buffer removal crashed.
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,swap"

# Hold at FF in functional mode. Hold repair needs an estimate for the
# nets that it adds, so the placement estimate is made here and the
# extracted parasitics are read over it again. Sizing changed no net,
# so the SPEF still names every one.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_3_eco_input.spef
}
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Legalization would also turn every flipped cell back to its row's
# orientation, which moves its pins off their wires. Every cell that
# kept its width is locked, so that only new and widened cells move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $widths $name]} continue
  if {[dict get $widths $name] != [[$inst getMaster] getWidth]} continue
  lappend kept $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $kept {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# ==================================================================
# Reroute
# ==================================================================

# A net whose cells repair added, removed, resized or moved loses its
# wires and is routed again. Every other wire stays as it was.
set after   [net_state]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
puts [format "ECO: %d of %d nets to route again" [llength $touched] [dict size $after]]

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_3_congestion.rpt

# Fill goes back in ahead of the router, as in the first routing
set fill_cells {}
foreach tag $flavour_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The first route's last rounds spent half an hour on ten stubborn
# markers, so the reroute stops after 20 rounds and leaves the rest to
# the sign-off's DRC
detailed_route \
  -output_drc      $report_dir/6_3_route_drc.rpt \
  -droute_end_iter 20 \
  -verbose         1

# ==================================================================
# Result
# ==================================================================

extracted_parasitics
check_supplies
report_stage 6_3_eco
save_checkpoint 6_3_eco
