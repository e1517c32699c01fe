# ------------------------------------------------------------------
# pdn_lane.tcl
# Lane power grid with supply pins on M6
# ------------------------------------------------------------------

source flow/common.tcl
open_checkpoint 2_floorplan

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Grid
# ==================================================================

# Rails follow the rows on M1 and M2. The M5 and M6 straps stand on
# the platform's 5.4 um pitch, and the M6 straps are the block's
# supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# ==================================================================
# Checks
# ==================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn
