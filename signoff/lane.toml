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
