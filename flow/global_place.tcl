# ------------------------------------------------------------------
# global_place.tcl
# Scan swap, port buffers and timing-driven global placement
# ------------------------------------------------------------------

source flow/common.tcl
open_checkpoint 3_pdn
use_flavours $place_flavours

# ==================================================================
# Netlist
# ==================================================================

source flow/scan_swap.tcl

# Synthesis buffers were sized without wires, so repair starts afresh
remove_buffers
buffer_ports -buffer_cell $buffer_cell
global_connect

# ==================================================================
# Global placement
# ==================================================================

# Timing-driven placement sizes and buffers cells of its own, and keeps
# them below the overflow set for the level
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize
global_connect
estimate_parasitics -placement

check_supplies
report_stage 4_1_global_place
save_checkpoint 4_1_global_place
check_constraints $report_dir/4_1_global_place.constraints.rpt
