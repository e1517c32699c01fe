# ------------------------------------------------------------------
# shift_hold_top.tcl
# Top hold repair in scan shift mode
# ------------------------------------------------------------------

source flow/common.tcl

# The other stages time the functional mode only. In shift every clock
# is scan_clk, so the paths between the bus and sample domains, and the
# bus and reset ports, get hold checks that no functional path has.
set shift_sdc constraints/craterellus_shift.sdc

read_db $build_dir/5_2_repair.odb
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_models
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $shift_sdc

# ==================================================================
# Repair
# ==================================================================

use_flavours {L SL}

set hold_margin 10

report_stage 5_3_shift_hold_before_repair
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_connect

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_supplies
report_stage 5_3_shift_hold
save_checkpoint 5_3_shift_hold
