# ------------------------------------------------------------------
# top_settings.tcl
# Top level settings by flow stage
# ------------------------------------------------------------------

set design            craterellus
set build_dir         build/craterellus
set sdc_file          flow/craterellus_flow.sdc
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
# own reset register at its tap. The top reset register has copies for
# the register file and the solver, the register file's lanes each
# have a copy of the decoded address, and each lane has its own copy of
# the sweep word address.
set keep_registers    {u_exchange.* u_output.* rst_lane_n rst_top_n rst_regs_n rst_solver_n u_regs.access_addr u_regs.access_lane_* u_seq.hist_addr}

# ==================================================================
# Floorplan
# ==================================================================

# Top cells and macros over the band and the port strip. Placement,
# the trees and repair added 11.7% to the scan netlist in run K15.
set utilization       0.52
set repair_growth     0.12
set core_margin       0.54
set tap_distance      25

# South strip for the port buffers, lane halo inside it. The lanes
# stand on the 0.432 um grid of sites and of the M3 and M5 tracks in
# x, and on the 2.16 um grid of rows and M4 tracks in y, so that every
# copy of the one abstract meets the top's tracks in the same phase.
set strip_height      4.32
set lane_halo         1.0
set lane_channel      4.0
set lane_grid         0.432

# Band above the lanes: a slab of rows along the lanes' north edge,
# the macros along the north edge of the die and rows between the macro
# pairs. The band takes the height that the utilization gives. About
# 800 bits run along the band at its middle (exchange, sweep read bus,
# previous-lane wraps, coefficients), on M2, M4 and M6 in the slab and
# on M6 over the macros. The slab keeps at least ten rows.
set slab_minimum      10.8

# Row pieces between the macros narrower than an M7 strap pitch of each
# net could miss the straps, so they are dropped
set row_minimum       6.0

# Macros in mirrored pairs over each lane, pin edges facing, along the
# north edge of the die
set macro_edge        north
set macro_halo        1.0
set pair_channel      3.0
set macro_pairs       {{am0 cm0} {am1 cm1}}

# ==================================================================
# Placement
# ==================================================================

set place_density     0.60

# Timing-driven placement buffers at two points of its spreading, at
# about 63% and 19% overflow. In run K15 the buffers of the first stood
# up to 130 ps of wire from their loads once the cells had spread, so
# only those of the second are kept. With none kept, repair built chains
# of sixty buffers on the high-fanout nets (-1,348 ps after placement).
set place_keep_resize 0.3
set place_flavours    {L}

# Longest wire that repair leaves without a repeater. At the platform's
# mean signal RC (32 ohm and 0.173 fF per um) a 120 um wire has an
# Elmore delay of 40 ps, 4.5% of the period, and a BUFx4 at SS drives
# it with about 125 ps of slew.
set max_wire_length   120

# The top's ports need no hold pad before routing
set port_hold_pad     0

proc hold_pad_ports {} {
  return {}
}

# ==================================================================
# Routing
# ==================================================================

set min_routing_layer M2
set max_routing_layer M7
