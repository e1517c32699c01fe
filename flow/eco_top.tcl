# ------------------------------------------------------------------
# eco_top.tcl
# Top hold repair on the extracted routed layout
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 6_2_detail_route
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

# Every routed net with the cells on it, their masters and places, to
# find the nets that repair touched
proc net_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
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

# Hold at FF in functional mode. Setup repair stops on EST-0104 with
# parasitics read from a SPEF (run K4), and hold repair does not.
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

detailed_placement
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
