# ------------------------------------------------------------------
# lane_func.sdc
# Lane partition constraints, functional mode
# ------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ==================================================================
# Clocks
# ==================================================================

# Both branches come from clk_smp at the top and are balanced to one
# insertion target there, so paths between them are timed both ways.
create_clock -name clk_dp  -period 888.9 [get_ports clk_dp]
create_clock -name clk_acc -period 888.9 [get_ports clk_acc]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ==================================================================
# On-chip variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Mode
# ==================================================================

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Port groups
# ==================================================================

set dp_register_inputs  [get_ports {rst_n lane_id[*] gain[*] offset[*] mu[*] xi[*] prv[*] scan_in[0]}]
set dp_pin_inputs       [get_ports {adc[*]}]
set dp_outputs          [get_ports {xo[*] cor[*] scan_out[0]}]

set acc_register_inputs [get_ports {hist_mode[*] hist_addr[*] scan_in[1]}]
set acc_macro_inputs    [get_ports {am0_rdata[*] am1_rdata[*] cm0_rdata[*] cm1_rdata[*]}]
set acc_outputs         [get_ports {scan_out[1]}]
set acc_macro_outputs   [get_ports {am0_raddr[*] am0_ren am0_waddr[*] am0_wen am0_wdata[*] am0_wmask[*]
  am1_raddr[*] am1_ren am1_waddr[*] am1_wen am1_wdata[*] am1_wmask[*]
  cm0_raddr[*] cm0_ren cm0_waddr[*] cm0_wen cm0_wdata[*] cm0_wmask[*]
  cm1_raddr[*] cm1_ren cm1_waddr[*] cm1_wen cm1_wdata[*] cm1_wmask[*]}]

# ==================================================================
# Drivers and loads
# ==================================================================

# Every data input is driven by a register or buffer of the top, and
# every output sees a top buffer about 20 um away. Each clock port is
# driven by the buffer or regional gate at the lane's tap.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_dp clk_acc}]
foreach group [list $dp_register_inputs $dp_pin_inputs $acc_register_inputs $acc_macro_inputs] {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $group
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_en]
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================
# Every port is registered inside the lane with no logic in between,
# and the top balances its registers and macros to the lane's mean
# insertion, so each budget counts from the mean clock arrival.
#
#   register to lane      400  top register (about 60) and its buffered
#                              route, the lane keeps 888.9 - 400 - 27 = 461.9
#   adc pin to lane       400  355 at the top's pin, port buffer and
#                              about 5 um of strip wiring
#   macro read data       300  218 read access with the 10% derate (240),
#                              top buffer and channel wiring (60)
#   lane to register      400  top buffered route and register setup
#   lane to macro pin     400  macro setup 50 with the derate (55), scan
#                              gate and write-mask fanout of the top
#
# Minimum delays are 0 because every source outside is a register,
# a pin or a macro with a positive delay. The macro holds its address,
# data and enable pins for 50 ps after the clock (55 with the derate),
# and the top's own buffers are not counted, so the lane pads -55.

source /opt/signoff/sdc.tcl
set dp_clock  [at_mean_arrival clk_dp]
set acc_clock [at_mean_arrival clk_acc]

# clk_dp
set_input_delay  {*}$dp_clock  -max 400 $dp_register_inputs
set_input_delay  {*}$dp_clock  -min   0 $dp_register_inputs
set_input_delay  {*}$dp_clock  -max 400 $dp_pin_inputs
set_input_delay  {*}$dp_clock  -min   0 $dp_pin_inputs
set_output_delay {*}$dp_clock  -max 400 $dp_outputs
set_output_delay {*}$dp_clock  -min   0 $dp_outputs

# clk_acc
set_input_delay  {*}$acc_clock -max 400 $acc_register_inputs
set_input_delay  {*}$acc_clock -min   0 $acc_register_inputs
set_input_delay  {*}$acc_clock -max 300 $acc_macro_inputs
set_input_delay  {*}$acc_clock -min   0 $acc_macro_inputs
set_output_delay {*}$acc_clock -max 400 $acc_outputs
set_output_delay {*}$acc_clock -min   0 $acc_outputs
set_output_delay {*}$acc_clock -max 400 $acc_macro_outputs
set_output_delay {*}$acc_clock -min -55 $acc_macro_outputs
