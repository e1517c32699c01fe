# ------------------------------------------------------------------
# floorplan_lane.tcl
# Lane outline, rows, taps and pin plan
# ------------------------------------------------------------------

source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_wire_models

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Core size
# ==================================================================

# Cell area as synthesized, plus the exact growth of the scan swap
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $tap_cell]

# Repair and the clock tree add their own share. Taps stand at both
# row ends and, staggered, at twice the tap distance in between.
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set core_width  [expr {floor($core_width_target / $site_width) * $site_width}]
set core_height [expr {$placed_area / $utilization / $core_width}]
set taps        [expr {$core_height / $row_height * (2 + $core_width / (2 * $tap_distance))}]
set core_area   [expr {($placed_area + $taps * [master_area $tap_master]) / $utilization}]

# Height on whole row pairs, so that the rails of the grid start and
# end alike
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ==================================================================
# Taps
# ==================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# ==================================================================
# Pins
# ==================================================================

source flow/pins.tcl

# Memory port of one macro, field by field
proc memory_pins {memory} {
  return [concat \
    [bus_pins ${memory}_raddr] ${memory}_ren \
    [bus_pins ${memory}_waddr] ${memory}_wen \
    [bus_pins ${memory}_wdata] [bus_pins ${memory}_wmask] \
    [bus_pins ${memory}_rdata]]
}

# North edge: the slot 0 memories face the western macro pair, the
# slot 1 memories the eastern one, and the exchange, the corrected
# samples and both clocks the column of banks between them. Widths
# follow the pin counts at one density.
set pin_length   0.2
set middle       [expr {$die_width / 2}]
set clock_gap    0.3
set corner_space 1.0
set west_memory  [concat [memory_pins am0] [memory_pins cm0]]
set east_memory  [concat [memory_pins am1] [memory_pins cm1]]
set samples      [concat [bus_pins xo] [bus_pins cor] [bus_pins prv]]
set exchange     [bus_pins xi]

set north_pins   [expr {[llength $west_memory] + [llength $samples] + [llength $exchange] + [llength $east_memory]}]
set pin_pitch    [expr {($die_width - 2 * $corner_space - 2 * $clock_gap) / $north_pins}]
set west_end     [expr {$middle - $clock_gap - $pin_pitch * [llength $samples]}]
set east_start   [expr {$middle + $clock_gap + $pin_pitch * [llength $exchange]}]

place_group top [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}] {M5} {clk_dp clk_acc}
place_group top $corner_space $west_end {M3 M5} $west_memory
place_group top $west_end [expr {$middle - $clock_gap}] {M3 M5} $samples
place_group top [expr {$middle + $clock_gap}] $east_start {M3 M5} $exchange
place_group top $east_start [expr {$die_width - $corner_space}] {M3 M5} $east_memory

# South edge: the converter samples in bit order
place_group bottom [expr {$die_width * 0.25}] [expr {$die_width * 0.75}] {M3 M5} [bus_pins adc]

# Sides, upper part: coefficients and scan to the west, lane index,
# reset and window control to the east
set side_low  [expr {$die_height * 0.60}]
set side_high [expr {$die_height - $corner_space}]
place_group left $side_low $side_high {M4} \
  [concat [bus_pins gain] [bus_pins offset] [bus_pins mu] scan_en [bus_pins scan_in] [bus_pins scan_out]]
place_group right $side_low $side_high {M4} \
  [concat [bus_pins lane_id] rst_n [bus_pins hist_mode] [bus_pins hist_addr]]

# ==================================================================
# Results
# ==================================================================

set channel [open $report_dir/2_floorplan.txt w]
puts $channel [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $channel [format "%-24s %10.1f" scan_growth_um2 $scan_area]
puts $channel [format "%-24s %10.1f" placed_estimate_um2 $placed_area]
puts $channel [format "%-24s %10.3f" core_width_um $core_width]
puts $channel [format "%-24s %10.3f" core_height_um $core_height]
puts $channel [format "%-24s %10.3f" die_width_um $die_width]
puts $channel [format "%-24s %10.3f" die_height_um $die_height]
close $channel

save_checkpoint 2_floorplan
