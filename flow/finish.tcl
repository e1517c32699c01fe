# ------------------------------------------------------------------
# finish.tcl
# Antenna check, final database, netlist and parasitics
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
# The top finishes from its repaired layout, the lane from its route
set source_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_2_detail_route"}]
open_tree_checkpoint $source_stage

# ==================================================================
# Antennas
# ==================================================================

# The technology LEF of the kit states no antenna rule, so this is
# expected to find nothing
check_antennas -report_file $report_dir/6_3_antenna.rpt

# ==================================================================
# Final views
# ==================================================================

# Extraction drops the router's patches, so the database and the DEF
# are written first
global_connect
check_supplies
save_checkpoint 6_final
write_def $build_dir/6_final.def

# Taps, fillers and decaps have no logic and stay out of the netlist
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# ==================================================================
# Parasitics
# ==================================================================

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}

report_stage 6_final
