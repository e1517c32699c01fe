# ------------------------------------------------------------------
# lane.toml
# Sign-off configuration of the lane partition
# ------------------------------------------------------------------

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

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
odb   = "build/lane/4_place.odb"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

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
