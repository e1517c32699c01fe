# ------------------------------------------------------------------
# top_settings.tcl
# Top level settings by flow stage
# ------------------------------------------------------------------

set design            craterellus
set build_dir         build/craterellus
set sdc_file          constraints/craterellus_func.sdc
set scan_enable_port  scan_en

# ==================================================================
# Lane views
# ==================================================================

set lane_master       lane
set block_masters     [list $lane_master]
set lane_view_dir     build/lane/views
set lane_lef          $lane_view_dir/lane.lef

# Timing views at one corner (ss or ff). The macros have only their
# typical view, which serves both.
proc block_liberty {corner} {
  return [list $::lane_view_dir/lane_$corner.lib {*}$::macro_liberty]
}

# ==================================================================
# Synthesis
# ==================================================================

set synth_flavour     L
set synth_corner      SS
set prefix_adder_modules {}
set abc_delay_ps      650

# Capture banks copy each launch register into up to five lane
# columns, the prv bank copies the ddc bank, and each lane has its
# own reset register at its tap
set keep_registers    {u_exchange.* u_output.* rst_lane_n}

# ==================================================================
# Floorplan
# ==================================================================

# Top cells and macros over the band and the port strip
set utilization       0.52
set repair_growth     0.08
set core_margin       0.54
set tap_distance      25

# South strip for the port buffers, lane halo inside it
set strip_height      3.2
set lane_halo         1.0
set lane_channel      4.0

# Band above the lanes. About 470 bits cross the middle of the band
# on M6 over the macros, which at the 64 nm pitch and 64% use of the
# tracks needs 47 um. The band only grows beyond that for area.
set band_minimum      47.0

# Macros in mirrored pairs over each lane, pin edges facing
set macro_halo        1.0
set pair_channel      3.0
set macro_pairs       {{am0 cm0} {am1 cm1}}

# About 60 lane pins on M3 lie in each macro's shadow and leave it on
# M4 below the macro, 2.9 um at 48 nm, within the two halos and rows
set macro_gap         5.4

# ==================================================================
# Placement
# ==================================================================

set place_density     0.60
set place_flavours    {L}

# ==================================================================
# Routing
# ==================================================================

set min_routing_layer M2
set max_routing_layer M7
