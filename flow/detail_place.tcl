# ------------------------------------------------------------------
# detail_place.tcl
# Electrical repair and legal placement
# ------------------------------------------------------------------

source flow/common.tcl
open_checkpoint 4_1_global_place
use_flavours $place_flavours

# ==================================================================
# Repair
# ==================================================================

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
global_connect

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_supplies
report_stage 4_place
save_checkpoint 4_place
