# ------------------------------------------------------------------
# lane_settings.tcl
# Lane partition settings by flow stage
# ------------------------------------------------------------------

set design            lane
set build_dir         build/lane
set sdc_file          constraints/lane_func.sdc
set scan_enable_port  scan_en

# The lane holds no block or macro
set block_masters     {}

proc block_liberty {corner} {
  return {}
}

# ==================================================================
# Synthesis
# ==================================================================

set synth_flavour     L
set synth_corner      SS

# The histogram increment is a 32-bit add closed on itself in one cycle
set prefix_adder_modules {lane_hist_engine}

# Logic depth target for ABC, from the 888.9 ps period less the
# 27 ps uncertainty, the 5% late derate and about 90 ps of flop
# overhead, with about 80 ps left for wires
set abc_delay_ps      650

set keep_registers    {}

# ==================================================================
# Floorplan
# ==================================================================

# Placement, the clock tree and hold repair are taken to add 8% to the
# scan netlist. Placement alone added 3% once setup was within 20 ps,
# and 12% while it was 115 ps short.
set utilization       0.58
set repair_growth     0.08
set aspect_ratio      [expr {119.5 / 48.5}]
set core_margin       1.08
set tap_distance      25

# ==================================================================
# Placement
# ==================================================================

set place_density     0.70
set place_flavours    {L}

# ==================================================================
# Routing
# ==================================================================

set min_routing_layer M2
set max_routing_layer M6
