# ------------------------------------------------------------------
# lane.toml
# Sign-off configuration of the lane partition
# ------------------------------------------------------------------

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

# Both branches come from clk_smp behind one tap and are balanced to
# one insertion, so paths between them are timed both ways
related_clocks = [["clk_acc", "clk_dp"]]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

[files]
synth = "build/lane/1_synth.v"
odb   = "build/lane/6_final.odb"
gds   = "build/lane/6_final.gds"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Sign-off traces no chain, so the shift test must catch a flop that
# the chain skips
[[fault]]
name    = "scan_flop_skipped"
build   = "python3 scripts/scan_shift.py --netlist build/lane/6_final.v --fault build/lane/6_final.v"
command = "python3 scripts/scan_shift.py --netlist build/lane/6_final.v"
says    = "SCAN FAIL"
needs   = ["build/lane/6_final.v", "build/lane/reports/4_2_scan_chains.txt"]

# ------------------------------------------------------------------
# Port budgets, from the boundary rules of the design specification
# ------------------------------------------------------------------

[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "*_rdata*"
input_ns = [0.0, 0.3]

[[timing.port]]
name      = "*_raddr*"
output_ns = [-0.055, 0.4]

[[timing.port]]
name      = "*_ren"
output_ns = [-0.055, 0.4]

[[timing.port]]
name      = "*_waddr*"
output_ns = [-0.055, 0.4]

[[timing.port]]
name      = "*_wen"
output_ns = [-0.055, 0.4]

[[timing.port]]
name      = "*_wdata*"
output_ns = [-0.055, 0.4]

[[timing.port]]
name      = "*_wmask*"
output_ns = [-0.055, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0
