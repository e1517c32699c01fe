# ------------------------------------------------------------------
# floorplan_top.tcl
# Top outline, lane row, macro band, rows and pins
# ------------------------------------------------------------------

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $lane_lef]] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_wire_models

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ==================================================================
# Areas
# ==================================================================

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_master [[ord::get_db] findMaster $tap_cell]

# Top cells as synthesized with the growth of the scan swap, and the
# macros. The lanes count as area of their own.
set cell_area  0.0
set scan_area  0.0
set macro_area   0.0
set macro_height 0.0
set lanes        {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master} {
    lappend lanes $inst
    continue
  }
  if {[$master isBlock]} {
    set macro_area   [expr {$macro_area + [master_area $master]}]
    set macro_height [expr {max($macro_height, [microns [$master getHeight]])}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# Lanes west to east by their index
set lanes [lmap name [lsort -dictionary [lmap lane $lanes {$lane getName}]] {$block findInst $name}]

set lane_cell   [[ord::get_db] findMaster $lane_master]
set lane_width  [microns [$lane_cell getWidth]]
set lane_height [microns [$lane_cell getHeight]]

# ==================================================================
# Outline
# ==================================================================

# Eight lanes with a channel between neighbours and at both ends,
# origins and pitch on the lane grid
set lane_count [llength $lanes]
set lane_pitch [expr {round(($lane_width + $lane_channel) / $lane_grid) * $lane_grid}]
set lane_x0    [expr {round($lane_channel / $lane_grid) * $lane_grid}]
set die_width  [expr {2 * $lane_x0 + ($lane_count - 1) * $lane_pitch + $lane_width}]
set core_width [expr {ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $core_margin}]

# The band is sized so that the top cells, their taps and the macros
# fill the band and the strip to the target, and never falls below
# the slab that the buses need under the tallest macro. Taps stand at
# both ends of every row segment and staggered at twice the tap
# distance in between.
set band_minimum [expr {$lane_halo + $slab_minimum + 2 * $macro_halo + $macro_height + $core_margin}]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set band_height $band_minimum
for {set pass 0} {$pass < 2} {incr pass} {
  set rows     [expr {($strip_height + $band_height - $macro_height - 2 * $macro_halo) / $row_height}]
  set taps     [expr {$rows * (2 + $die_width / (2 * $tap_distance))}]
  set top_area [expr {$placed_area + $macro_area + $taps * [master_area $tap_master]}]
  set band_height [expr {max($band_minimum, $top_area / $utilization / $die_width - $strip_height)}]
}

# Core height on whole row pairs, with the band taking the rounding.
# It rounds down, so that the die stays within the area that the
# utilization gives.
set die_height  [expr {$strip_height + $lane_height + $band_height}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / (2 * $row_height)) * 2 * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set band_bottom [expr {$strip_height + $lane_height}]
set band_height [expr {$die_height - $band_bottom}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ==================================================================
# Lanes
# ==================================================================

# place_macro moves each block so that its pins fall on the top's
# tracks, which can shift it by a fraction of a pitch
set index 0
foreach lane $lanes {
  set x [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $x $strip_height] -orientation R0
  odb::dbBox_create $lane [to_dbu $lane_halo] [to_dbu $lane_halo] [to_dbu $lane_halo] [to_dbu $lane_halo]
  $lane setPlacementStatus FIRM
  incr index
}

# ==================================================================
# Macros
# ==================================================================

# Span along the lane's north edge of the pins of its memory ports
proc pin_span {prefixes} {
  set low  inf
  set high -inf
  foreach mterm [$::lane_cell getMTerms] {
    foreach prefix $prefixes {
      if {[string match ${prefix}_* [$mterm getName]]} {
        set box  [$mterm getBBox]
        set low  [expr {min($low, [microns [$box xMin]])}]
        set high [expr {max($high, [microns [$box xMax]])}]
      }
    }
  }
  return [list $low $high]
}

# Macro on the far end of a lane's read data port
proc lane_memory {lane memory} {
  set net [[$lane findITerm ${memory}_rdata\[0\]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $lane && [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "no macro on [$lane getName] ${memory}_rdata"
}

# Each pair stands over the lane pins of its two memories, both pin
# edges facing the channel between them, and the pairs of the band
# stand on one edge line. Along the north edge of the die the slab lies
# below them, and both macros are mirrored in y, which puts their
# clock, enable and address pins next to the slab. Along the lanes'
# north edge the slab lies above them, and the macros keep those pins
# at their north end. Either way the read data leave at the far end.
if {$macro_edge eq "north"} {
  set macro_bottom [expr {$die_height - $core_margin - $macro_halo - $macro_height}]
  set orientations {R180 MX}
} else {
  set macro_bottom [expr {$band_bottom + $lane_halo + $macro_halo}]
  set orientations {MY R0}
}
set macros {}
foreach lane $lanes {
  set lane_x [microns [[$lane getBBox] xMin]]
  foreach pair $macro_pairs {
    lassign $pair west_memory east_memory
    set west [lane_memory $lane $west_memory]
    set east [lane_memory $lane $east_memory]
    set west_width [microns [[$west getMaster] getWidth]]
    set east_width [microns [[$east getMaster] getWidth]]
    set pair_width [expr {$west_width + $pair_channel + $east_width}]

    lassign [pin_span $pair] low high
    set x [expr {$lane_x + ($low + $high - $pair_width) / 2}]
    set x [expr {max($lane_x, min($lane_x + $lane_width - $pair_width, $x))}]

    place_macro -macro_name [$west getName] -location [list $x $macro_bottom] -orientation [lindex $orientations 0]
    place_macro -macro_name [$east getName] \
      -location [list [expr {$x + $west_width + $pair_channel}] $macro_bottom] -orientation [lindex $orientations 1]
    foreach macro [list $west $east] {
      odb::dbBox_create $macro [to_dbu $macro_halo] [to_dbu $macro_halo] [to_dbu $macro_halo] [to_dbu $macro_halo]
      $macro setPlacementStatus FIRM
      lappend macros $macro
    }
  }
}

# ==================================================================
# Rows and keep-outs
# ==================================================================

# Rows stay in the strip, in the slab and between the macro pairs,
# never beside the lanes. tapcell cuts them around the macros.
set die        [$block getDieArea]
set lane_low   [expr {[[[lindex $lanes 0] getBBox] yMin] - [to_dbu $lane_halo]}]
set lane_high  [expr {[[[lindex $lanes 0] getBBox] yMax] + [to_dbu $lane_halo]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $lane_low && [$box yMin] < $lane_high} {
    odb::dbRow_destroy $row
  }
}

# Channels between the lanes and at both ends carry routing only,
# over the full height of the lane row with its halos
set edges [list [$die xMin]]
foreach lane $lanes {
  lappend edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
}
lappend edges [$die xMax]
foreach {west east} $edges {
  odb::dbBlockage_create $block $west $lane_low $east $lane_high
}

# ==================================================================
# Taps
# ==================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $row_minimum

# ==================================================================
# Pins
# ==================================================================

source flow/pins.tcl
set pin_length 0.2

# Converter samples straight below the lane pins that take them
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  set lane_x [microns [[$lane getBBox] xMin]]
  foreach pin [$lane_cell getMTerms] {
    if {![regexp {^adc\[(\d+)\]$} [$pin getName] -> bit]} continue
    set box [$pin getBBox]
    place_one bottom [mterm_layer $pin] [expr {$lane_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}] \
      adc_data\[[expr {24 * $index + $bit}]\]
  }
}

# Corrected samples above the space between the lane's two pairs,
# where its output bank stands
set ddc_pins [bus_pins ddc_data]
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  set column {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] >= [[$lane getBBox] xMin] && [$box xMax] <= [[$lane getBBox] xMax]} {
      lappend column [microns [$box xMin]] [microns [$box xMax]]
    }
  }
  set column [lsort -real $column]
  set low    [expr {[lindex $column 3] + $macro_halo}]
  set high   [expr {[lindex $column 4] - $macro_halo}]
  place_group top $low $high {M3 M5} [lrange $ddc_pins [expr {24 * $index}] [expr {24 * $index + 23}]]
}

# Sides, band part only: bus on the east edge, test and scan on the
# west edge with the reset, whose synchronizer sits with the clock
# muxes at the west end
set side_low  [expr {$band_bottom + 2 * $lane_halo}]
set side_high [expr {$die_height - 2 * $core_margin}]
place_group right $side_low $side_high {M4} [concat \
  hclk hresetn ahb_hsel [bus_pins ahb_haddr] [bus_pins ahb_htrans] ahb_hwrite [bus_pins ahb_hsize] \
  [bus_pins ahb_hwdata] ahb_hready ahb_hreadyout ahb_hresp [bus_pins ahb_hrdata]]
place_group left $side_low $side_high {M4} [concat \
  rst_n test_mode scan_en [bus_pins scan_in] [bus_pins scan_out]]

# Both clocks of the sample mux enter low on the west edge, in the
# port strip beside the mux
place_one left M6 [expr {$strip_height / 2}] clk_smp
place_one left M6 [expr {$strip_height / 2 + 1.08}] scan_clk

# ==================================================================
# Results
# ==================================================================

set placeable_area [expr {$die_width * ($strip_height + $band_height)}]
set channel [open $report_dir/2_floorplan.txt w]
foreach {key value format} [list \
  cell_area_um2            $cell_area                                   %.1f \
  scan_growth_um2          $scan_area                                   %.1f \
  placed_estimate_um2      $placed_area                                 %.1f \
  macro_area_um2           $macro_area                                  %.1f \
  lane_width_um            $lane_width                                  %.3f \
  lane_height_um           $lane_height                                 %.3f \
  die_width_um             $die_width                                   %.3f \
  die_height_um            $die_height                                  %.3f \
  band_height_um           $band_height                                 %.3f \
  placeable_area_um2       $placeable_area                              %.1f \
  taps_estimate            $taps                                        %.0f \
  utilization_estimate_pct [expr {100 * $top_area / $placeable_area}]  %.1f] {
  puts $channel [format "%-26s %10s" $key [format $format $value]]
}
close $channel

save_checkpoint 2_floorplan
