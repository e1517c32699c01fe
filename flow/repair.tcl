# ------------------------------------------------------------------
# repair.tcl
# Setup and hold repair on the built clock tree
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl
open_tree_checkpoint 5_1_cts
estimate_parasitics -placement

# ==================================================================
# Repair
# ==================================================================

# SLVT is given to repair only
use_flavours {L SL}

set setup_margin 5
set hold_margin  10

# Port hold counts from the register nearest the mean clock arrival,
# which the extraction can move against the port registers. The level
# names the input ports that repair pads for more.
foreach {clock ports} [hold_pad_ports] {
  set_input_delay {*}[at_mean_arrival $clock] -min -$port_hold_pad $ports
}

repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_supplies
report_stage 5_2_repair
save_checkpoint 5_2_repair
