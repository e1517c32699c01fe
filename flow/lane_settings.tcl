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

# Placement, the clock tree and hold repair are taken to add 11% to the
# scan netlist, as they did in run L8 (10.8%).
set utilization       0.58
set repair_growth     0.11

# The die of 90,300 um2 at 2.5:1 is 475 um wide. Eight lanes with
# their channels and end gaps of 35.8 um fill that width, so each lane
# die is 54.9 um wide and its core 52.74 um. The core takes the height
# that its area needs.
set core_width_target 52.74
set core_margin       1.08
set tap_distance      25

# ==================================================================
# Placement
# ==================================================================

set place_density     0.70

# Buffers of timing-driven placement are kept, as in run L8, where the
# lane closed with them
set place_keep_resize 1.0
set place_flavours    {L}

# Longest wire that repair leaves without a repeater, as at the top
set max_wire_length   120

# In run L9 offset[10] to offset_q[10] missed hold by 0.9 ps at FF after
# the 10 ps margin, because the extraction moved the register nearest
# the mean clock arrival, from which the port budgets count, against the
# port registers. Repair before routing pads the register inputs for
# 6 ps more. The same pad at the global route took 349 buffers and its
# incremental route did not end, and with the macros' read data padded
# as well the global route ended with 7 overflows beside the cm1 pins.
# The read data need no pad, since the macro's own access time of
# 218 ps stands in front of them.
set port_hold_pad     6

proc hold_pad_ports {} {
  return [list \
    clk_dp  [concat $::dp_register_inputs $::dp_pin_inputs] \
    clk_acc $::acc_register_inputs]
}

# ==================================================================
# Routing
# ==================================================================

set min_routing_layer M2
set max_routing_layer M6
