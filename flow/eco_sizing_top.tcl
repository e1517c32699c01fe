# ------------------------------------------------------------------
# eco_sizing_top.tcl
# Top timing repair and incremental route on the routed layout
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl

# Each step runs in a session of its own. Extraction rewrites every
# wire of its session's database and drops the router's patches
# (127,679 rectangles on 39,699 nets of run K15b's route), and the
# router needs about 12 GB beside the 4 GB of a timing session.
proc run_session {script} {
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
}

# The stage's files of an earlier run are removed, not written over
foreach file [concat \
  [glob -nocomplain $build_dir/6_4_eco.* $build_dir/6_4_eco_*] \
  [glob -nocomplain $report_dir/6_4_eco.* $report_dir/6_4_eco_*]] {
  file delete $file
}

set ::env(EXTRACT_DB)   $build_dir/6_2_detail_route.odb
set ::env(EXTRACT_SPEF) $build_dir/6_4_eco_input.spef
run_session flow/extract_top.tcl

run_session flow/eco_repair_top.tcl
run_session flow/eco_route_top.tcl

# ==================================================================
# Result
# ==================================================================

set ::env(EXTRACT_DB)   $build_dir/6_4_eco.odb
set ::env(EXTRACT_SPEF) $build_dir/6_4_eco.spef
run_session flow/extract_top.tcl

open_tree_checkpoint 6_4_eco
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_4_eco.spef
}
check_supplies
report_stage 6_4_eco

proc summary_value {file key} {
  set channel [open $file]
  set value [lindex [regexp -inline -line "^$key\\s+(\\S+)\$" [read $channel]] 1]
  close $channel
  if {$value eq ""} {
    error "no $key in $file"
  }
  return $value
}

set markers [summary_value $report_dir/6_4_eco_route.summary markers]
if {$markers > 0} {
  error "incremental route left $markers markers, see $report_dir/6_4_eco_route_drc.rpt"
}

# Every pin must meet a wire of its net
run_session flow/eco_check_top.tcl

# The specification's ceiling on SLVT cells
set slvt_limit 28.0
set slvt [summary_value $report_dir/6_4_eco.summary slvt_pct]
if {$slvt > $slvt_limit} {
  error "SLVT cells are $slvt% of all cells, above $slvt_limit%"
}
