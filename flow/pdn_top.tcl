# ------------------------------------------------------------------
# pdn_top.tcl
# Top power grid, lane and macro connections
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
# Clock cells
# ==================================================================

# The clock muxes and their port nets are held as instantiated, once
# connected, since the global connection skips held cells. The gates
# stay free, because repair must buffer scan_en up to their SE pins.
set block [ord::get_db_block]
foreach port {clk_smp hclk scan_clk test_mode} {
  set net [[$block findBTerm $port] getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# ==================================================================
# Rails and mesh
# ==================================================================

# Rails follow the top's own rows. As in the lanes, M5 straps take
# them up to horizontal M6 straps, which meet the M7 straps. A stack from
# every rail straight to M7 left an M6 pad at each rail under each M7
# strap, and a horizontal M6 wire passed such a column in only 20 of
# every 32 row gaps (run K7), so the band's M6 carried about 2.3 tracks
# per um. The M6 straps take 15% of the layer, and the rest is free for
# the buses along the band. M7, M8 and M9 cover the whole die, and the
# supply pins are the M9 straps, which carry the bumps. At 5.4 um the M7
# pitch puts a strap of each net over every 8.36 um wide macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

# The default V6 arrays break the cut spacing (34 nm against 45 nm),
# as do those between M8 and M9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==================================================================
# Lanes
# ==================================================================

# The M7 straps land on the lane's M6 supply pins. pdngen's default
# cuts there stand 34 nm apart against the 45 nm rule.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master

add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# ==================================================================
# Macros
# ==================================================================

# The M7 straps land on the macros' M4 supply bars through stacked
# vias. M5 and M6 over the macros stay free for the wires from the
# macro pins down to the slab and for the corrected samples that run
# up to the north edge. Each stack takes a cut every 80 nm, since the
# stacks carry each macro's whole current and a 0.34 um pitch left the
# northwest macro 2.6% down (run K4).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_names \
  -halo [lrepeat 4 $macro_halo]

add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch {0.08 0.08}

pdngen

# ==================================================================
# Checks
# ==================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn
