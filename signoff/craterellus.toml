# ------------------------------------------------------------------
# craterellus.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/craterellus.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/craterellus_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/craterellus_shift.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Faults for the project's own checks
# ------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/gain_without_reset.patch"
command = "bash scripts/xcheck.sh"
says    = "unknown lane setting"
