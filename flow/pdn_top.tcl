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

# Rails follow the top's own rows and climb to the M7 straps in one
# stack. M7, M8 and M9 cover the whole die, and the supply pins are
# the M9 straps, which carry the bumps. At 5.4 um the M7 pitch puts a
# strap of each net over every 8.36 um wide macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 4.0

# The default via arrays break the cut spacing of V6 (34 nm against
# 45 nm) and between M8 and M9. V6 takes single cuts 80 nm apart. A cut
# pitch for the whole M2 to M7 stack moved the V2 and V3 cuts off the M3
# tracks, and detailed routing then stalled on M3 shorts (run K6).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -split_cuts {M6 0.08}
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
# M6 pads of the split cuts
# ==================================================================

# Each split V6 cut brings its own M6 pad, below the layer's minimum
# area, and pdngen pads each with fill that stands 10 to 18 nm from the
# next, against the 40 nm of M6.S.2 (run K7). One M6 rectangle over each
# row of pads covers them all and leaves no gap.
proc merge_m6_pads {net_name} {
  set block [ord::get_db_block]
  set m6    [[ord::get_db_tech] findLayer M6]
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    set rows {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match via6_7_* [$via getName]]} continue
      } elseif {[$box getTechLayer] ne $m6} {
        continue
      }
      dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {center boxes} $rows {
      set boxes [lsort -integer -index 0 $boxes]
      set group {}
      foreach box [concat $boxes [list {}]] {
        if {[llength $group] && ([llength $box] == 0 || [lindex $box 0] > [lindex $group 2] + 100)} {
          if {[lindex $group 4] > 1} {
            lassign $group x1 y1 x2 y2
            odb::dbSBox_create $swire $m6 $x1 $y1 $x2 $y2 STRIPE
            incr count
          }
          set group {}
        }
        if {[llength $box] == 0} break
        lassign $box x1 y1 x2 y2
        if {![llength $group]} {
          set group [list $x1 $y1 $x2 $y2 1]
        } else {
          lassign $group gx1 gy1 gx2 gy2 n
          set group [list [expr {min($gx1, $x1)}] [expr {min($gy1, $y1)}] \
            [expr {max($gx2, $x2)}] [expr {max($gy2, $y2)}] [expr {$n + 1}]]
        }
      }
    }
  }
  puts "M6 pad rows merged on $net_name: $count"
}
merge_m6_pads VDD
merge_m6_pads VSS

# ==================================================================
# Checks
# ==================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 3_pdn
